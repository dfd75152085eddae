================================
Lane power grid at the bank backs
================================

1. Miss
=======

The sign-off run on the rebuilt lane (lane rebuild record, section 7) gave a
worst static drop of 0.68% on VDD (4.74 mV) against the specification's
limit of 0.5%, and 0.49% on VSS (3.46 mV). All 21 points over the limit on
VDD lay between x = 153.5 and 156.7 um, at y = 31, 40 and 153 um: the first
sites of the rows that start at the back (east side) of banks 3 and 7, where
the front end begins. Two tree buffers stood there side by side
(``clkbuf_5_30__f_clk_regs`` and ``clkbuf_leaf_114_clk_regs`` at 156.1, 153.1 um).

2. Cause
========

The M5 straps have a pitch of 5.4 um. The pair nearest the row ends stands
at x = 152.5 to 152.8 um, over the bank's halo, where there are no rows, so
those rows take their supply only from the pair at 157.9 to 158.2 um, 4.7 um
into the rows, through M1 and M2 rails 18 nm wide. Everywhere else a row
site is at most 2.7 um from a strap on either side. The pin sides of the
banks leave a pin clearance with no cells, and none of their points was over
the limit.

3. Change
=========

``lane_pdn.tcl`` finds each row that starts beside a bank's back (MY banks
face east, so their back is west; R0 banks the other way round) and adds one
strap pair, 0.312 um wide, 0.1 um inside the row's end. On the lane's
floorplan this is one pair, at x = 153.5 to 153.8 um (VSS then VDD), over the
whole core height; the other backs face the core edge or the 3 um gap between
pairs, which holds no rows.

4. Probe
========

The sign-off's own power grid scripts were run again on the rebuilt lane's
routed database (``final.odb`` of its sign-off run), with the grid ripped up
and built again by the changed script (``pdngen -ripup``, then the grid
definitions and ``pdngen``), the same instance powers and the same supply
sources. The new pair is not among the sources in this probe, so the figures
after are on the safe side. The grid was rebuilt on a routed database, so
the new vias did not see the signal wires; the flow builds the grid before
placement.

=========  ==================  ==================
Net        Before              After
=========  ==================  ==================
VDD        0.68% (4.74 mV)     0.42% (2.92 mV)
VSS        0.49% (3.46 mV)     0.34%
=========  ==================  ==================

With the grid rebuilt unchanged the probe gave 0.68% on VDD again, the
sign-off's figure. After the change no VDD point is over 0.5%; the worst is
still at the two tree buffers, now 2.3 um from the new pair and 2.1 um from
the next.

5. Open
=======

The change takes a new floorplan, so it enters the lane with its next build
from the floorplan on; the lane's figures in sign-off come from that build.
