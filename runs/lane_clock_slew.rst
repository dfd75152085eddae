=====================================
Lane clock slew and congested routes
=====================================

1. Miss
=======

The sign-off run on the rebuilt lane (lane rebuild record, section 7) found
24 register clock pins and one clock gate over the specification's clock
slew limit of 60 ps at TT, on four kinds of net. A scratch timing session on
its sign-off database (TT libraries, its extracted parasitics) named their
drivers:

==============================================  ======  =====================================
Net (driver)                                    Worst   Geometry
==============================================  ======  =====================================
``delaynet_11_clk`` (tree builder's delay        173 ps  a BUFx16f at (57.9, 47.0) feeding a
buffer)                                                 clock gate at (98.5, 10.8) and the
                                                        next delay buffer at (39.0, 50.8);
                                                        178.8 um of wire
``clknet_3_5_0_g_bank[5].u_bank.command_clock``  126 ps  a BUFx16f at (55.4, 37.5), its five
                                                        registers 50 um away at (50, 87);
                                                        105.2 um of wire
slot leaves of bank 3 (slots 2, 9, 11)          61 to   14 to 16 registers over about
                                                77 ps   23 x 17 um; 78.1 um of wire
==============================================  ======  =====================================

2. Which estimate sees them
===========================

The same pins were timed on the rebuilt lane's databases before routing:

- tree step (``4_cts.odb``), placement parasitics with the flow's clock RC
  (M5): no clock pin over 60 ps at TT, worst 50.3 ps, 80 pins over 35 ps;
  with M3 or M2 RC for clock wires at SS, 16 pins over 50 ps, but not those
  of bank 3 or bank 5;
- global route (``5_1_grt.odb``), router parasitics: 78 pins over 50 ps at
  TT, worst 212.9 ps at the same clock gate, on the same nets as sign-off.

So the mend runs at global route, on the router's estimate.

3. Mend
=======

``route_clock_slew.tcl``, called first in the global-route hook: each clock
net whose worst sink is over 50 ps on the router's estimate (the flow times
at SS, where the rebuilt lane's wire-bound edges were 5 to 10% slower than at
TT) is mended at its driver, if that is a buffer and the net does not feed a
bank. Sinks spread over more than 20 um (width plus height) are split in two
along the longer side, and a copy of the driver on the same input net takes
one half; each driver then stands at its half's centre. Otherwise the driver
moves halfway toward its sinks, unless it already stands by them. After each
round the changed nets are routed again (incremental global route) and
timed, up to three rounds.

A scratch session ran this section as the hook has it on the rebuilt lane's
global-route database (``5_1_grt.odb``, four threads), at SS:

=====================================  ==========================
Item                                   Figure
=====================================  ==========================
nets over 50 ps, rounds 1, 2, 3         21, 3, 1
left over                               ``delaynet_8_clk``, 54.0 ps
                                        (one sink, its driver beside it)
copies of drivers                       22
mended nets after their round           13.0 to 42.3 ps
worst hold before and after the mend    -43.9 and -30.5 ps (scan
                                        inputs; the hook's hold repair
                                        follows)
worst setup after the mend              +1.1 ps
=====================================  ==========================

One scratch session reported a worst hold of -140.6 ps after the same edits,
and the next, which had timed the hold paths before them, -30.5 ps; the
hook's repair that follows times the paths again.

Sessions that timed all clock nets in one scan as the first query after the
incremental route kept the old routes' slews for the mended nets (21, 21, 31
nets over 50 ps in three rounds), even with the parasitics estimated again
from placement and then from the routes. Timing the mended nets one by one
first gave the new slews, and the scan after that agreed with them. The hook
therefore times the mended nets one by one after each round
(``report_mended_clocks``, FLW-0969) before the next scan. The cause inside
the tools was not found.

4. Congestion allowance
=======================

The lane's second build from its tree step (bank branches) ended its first
global route one track over on four gcells beside bank 2 (x = 93 um, y = 52
and 112 um; the router's table gave a total of 215), after 30 extra
iterations. The first route allows that (``-allow_congestion``), but the
flow's own incremental route after it does not, and the stage stopped there
(GRT-0116) before the hook. The hook's own incremental routes would have
stopped the same way. ``route_clock_rules.tcl`` (the stage's first hook) now
passes the same allowance to every incremental route; what is left over
shows in the stage's log (GRT-0115) and congestion reports. That build was
not continued: the next one starts from a new floorplan (lane power grid
record).

5. In the flow
==============

The lane's third build (from its new floorplan, lane power grid record) ran
the mend first in its global-route hook: the clock nets over 50 ps went to
none in three rounds, and the design repair after it then stopped the stage
with EST-0104 (inconsistent parasitics state). The mend edits the database
directly, and the estimator keeps the nets it touched as pending until a
placement estimate empties that list, which the top's hook already does
after its own direct edits. The hook now runs a placement estimate and then
the routes' estimate after the mend. A scratch session on the rebuilt
lane's global route then ran the mend (21, 3 and 1 nets over 50 ps),
the design repair and the hold repair without a stop.

The top's hook (``htree_route.tcl``) runs the same mend ahead of its repair
on the balanced clock, and leaves the nets to the lanes and hold SRAMs,
whose leads the tree sets. A scratch session on the top's global route on
the rebuilt lane's views (router parasitics, SS):

=====================================  ==========================
Item                                   Figure
=====================================  ==========================
nets over 50 ps, rounds 1, 2, 3         5, 8, 3 (besides four nets to
                                        lanes and hold SRAMs, 53.7
                                        to 76.0 ps)
after the rounds                        none but those four
worst hold after the mend, before       +2.8 ps (scan inputs of
its repair                              ``g_link[3]``)
hold repair after it                    47 buffers, worst hold
                                        +25.0 ps (the margin)
worst setup after it                    +38.4 ps
=====================================  ==========================

The spine's leaves stand in a column about 95 um tall, and a split at the
median left some halves as tall when their registers sat in two unequal
groups; the later rounds split those again.

6. Open
=======

The mend has run through a flow build only up to the lane's first stop
(section 5); its figures after detailed route come with the next builds
of both levels.
