=====================
Top power grid
=====================

1. Miss
=======

The sign-off run on the top routed on the rebuilt lane's views (top spine
tree trials record, section 7) gave a static drop of 4.44% on VDD (31 mV)
and 3.67% on VSS against the top's 2.5% share of the specification's 3%
(block specification, section 15.3). The worst points lay in the strip
between the south lanes and the die edge, around x = 340 um, where the
slew repair's wire-length buffers of lane 2's LLR data stand; that record
named the buffers as the cause. This record finds another.

2. Reading the drop
===================

All figures here come from ``signoff run signoff/aic.toml --only ir`` on
copies of the routed top's database (the one of commit 96a5897), each in a
scratch build folder beside a scratch checkout whose sign-off configuration
took the feed points of that copy. The lanes' power is their own sign-off
run's (60.8 mW each); the spine's cells and hold SRAMs take 41 mW.

- The drop along the south strip (y below 12 um) rose smoothly from 2.1% at
  x = 190 um to 4.4% at x = 330 to 350 um and fell to 2.4% at the east edge,
  a hump 180 um wide. A pile of buffers would give a local dip.
- A run in which the lanes' power was missing (the scratch folder had no
  lane sign-off run, so the lanes drew nothing, 40 mW in all) still read
  2.8% on VDD at the same place, with every other part of the die under
  1.1%. The spine's 125 wire-length buffers there draw some 50 uW, far too
  little for 20 mV on a sound grid.
- The strip runs from y = 0.54 um to the south lanes' edge at 5.046 um. Its
  M5 straps end at 4.972 um. The top's M8 straps have a pitch of 10.8 um
  for each rail: VSS at 1.74 to 3.34 um lies in the strip, but the nearest
  VDD strap (4.94 to 6.54 um) lies over the lanes' edge and overlaps the
  strip's M5 straps by 32 nm, too little for a via. East of x = 200 um the
  strip's VDD straps therefore had no via to M8 (the database shows the
  stacks there landing on the lanes' M5 pins only), and its cells were fed
  along their 18 nm rails from the west.

3. Probes
=========

Each probe rebuilt the grid on a copy of the routed database (``pdngen
-ripup``, then the grid script and ``pdngen``); a copy rebuilt with the
unchanged script had the same straps and vias, wire for wire.

=============================================  ===========  ===========
Grid and feed                                  VDD          VSS
=============================================  ===========  ===========
10.8 um pitch, one feed point a strap a bump   4.44%        3.67%
(the sign-off run)
10.8 um pitch, fed along the straps under      3.52%        2.81%
each 16 um pad
M8 at 10.63 um, 0.5 um space, a pair of        3.21%        3.33%
straps inside each strip (fed along)
M8 and M9 at 5.4 um, 1.1 um space (fed along)  1.19%        1.63%
=============================================  ===========  ===========

With the south strip fed (third row), the worst points moved to the lanes'
supply pins (lane 0 on VDD, lane 3 on VSS): the mesh itself then bounds the
drop. The 0.5 um space of that probe also breaks the deck's 1 um between
long M8 edges (M8.S.8), so it was a probe only. At a 5.4 um pitch for each
rail the mesh has twice the straps and the M5 stacks to the lanes' pins,
and a strap of each rail reaches every strip and channel.

4. Change
=========

- ``top_pdn.tcl``: M8 and M9 straps 1.6 um wide with 1.1 um space at a
  5.4 um pitch for each rail (was 1.6 um space, 10.8 um pitch).
- ``top_bumps.tcl``: each bump feeds each strap of its rail under its pad at
  points one strap width apart along the pad's 16 um, as the plan has it
  (fed along the M9 straps under the bumps), where it had one point at the
  bump's centre; one line a bump in its output, since OpenROAD's console
  broke a line of a whole row in the middle of a point.

The doubled stacks through M6 and M7 over the lanes take tracks from the
top's own routing there; their effect on the top's global route is judged
on the top's next build.

5. Top global route on the new grid
===================================

The top was built from synthesis to global route with the new grid, on the
rebuilt lane's views, in a scratch build folder at four threads
(``make top-grt`` with ``BUILD`` and ``AIC_LANE_VIEWS`` set; commit
5d9668d's top scripts with the change to ``route_clock_slew.tcl`` that
entered in commit e0c125e). Its first route had no overflow (M6 at 4.6% and M7
at 1.5% of their tracks), no later route ended over capacity, and the
stage closed at +52.4 ps of setup and +24.0 ps of hold on the router's
estimate (the flow's closing report), against +53.2 and +19.2 ps on the
top of commit 96a5897, built on the earlier grid, at the same stage. The
doubled via stacks cost the top's routing nothing that global routing
shows; detailed routing has not been run on the new grid. Its tree spreads all sinks over
123.6 ps at SS on the router's estimate, the hold SRAMs lead their
registers by 43.6 to 45.7 ps at FF, and the spine's groups sit 0.8 to
11.6 ps from the lanes' flops after padding.

6. Top routed on the new grid
=============================

The same scratch build went on to detailed route, the ECO stage and finish
(``make top-final``, eight threads): detailed route ended with no violation
in 1 h 40 min (19.4 GB), and the final report read +22.0 ps setup and
+15.2 ps hold. ``signoff run signoff/aic.toml --only ir,routing`` on it, from
a scratch checkout of commit 6f660d6 whose build folder held this top and
the rebuilt lane's views and sign-off run, passed routing (no rule
violation, open or short) and read 1.191% on VDD and 1.634% on VSS against
2.5%, as the probe did. Its IR items fail only on the pending row, which
stays until the top of record is built on the new grid. DRC, LVS and the
other checks were not run on this build.
