=====================================
Lane clock wire estimate
=====================================

1. Cause
========

The lane's tree is built and balanced on a clock wire estimate of M5
(``set_wire_rc -clock -layer M5`` in ``lane_rc.tcl``, 19.3 ohm/um). The
global router takes the clock nets on M3 to M5, and the rebuilt lane's
routed database (``6_final.odb``, commit 5909151) carries its clock wire on
these layers:

=======  =============  ===============
Layer    Length (um)    Resistance
=======  =============  ===============
M2       21,108         46.2 ohm/um
M3       44,169         36.3 ohm/um
M4       23,517         20.3 ohm/um
M5        9,610         19.3 ohm/um
=======  =============  ===============

The M2 length is the pins' access (about one micron a sink). Of the
vertical wire, 82% is on M3, at nearly twice the resistance that the tree
was balanced with. The third build's global route (trial E2) shows the same
shares in its guides. The first route then spreads the flops from 49.8 ps
(tree step) to 101.8 ps at SS, and moves their mean from 269.6 to 296.4 ps
(lane third build record, section 4).

2. Probe
========

The tree step of the third build was run again on its placement
(``3_place.odb``) with the clock estimate on the router's layers,
``set_wire_rc -clock -layers {M4 M3}`` (M4 for horizontal runs, M3 for
vertical), and then its first global route alone, with the lane's route
rules and no repair. A second session ran the same first route on the
third build's own tree step for comparison. Both ran in scratch folders
at four threads. Figures are at SS unless FF is named.

=====================================  ================  ================
Item                                   Third build       Probe
                                       (M5 estimate)     (M4/M3 estimate)
=====================================  ================  ================
tree step: flops, min to max           242.9 to 292.7    273.2 to 322.5
  (spread)                             (49.8)            (49.3)
tree step: hold buffers                14,006            10,717
tree step: setup / hold WNS at SS      +24.4 / -20.8     +29.5 / -19.3
first route: flops, min to max        261.2 to 363.0    277.8 to 389.3
  (spread)                             (101.8)           (111.5)
first route: flop mean                 296.4             311.2
first route: flops' 99th percentile    342.3             340.9
first route: flops over 340 ps         247               260
first route: banks at SS (spread)      204.3 to 284.8    213.6 to 256.7
                                       (80.4)            (43.0)
first route: setup / hold WNS at SS    -155.7 / -21.2    -132.7 / -48.6
first route: hold WNS at FF            -54.1             -77.4
=====================================  ================  ================

On the probe's first route only two flops come after 350 ps: one on
``clknet_leaf_296_clk_regs`` (389.3 ps) and one on a slot clock leaf of
bank 6 (371.4 ps). Without them the flops spread over 71.7 ps (277.8 to
349.5 ps). On the third build's first route 677 flops came after 330 ps,
nearly all on bank 2's gated clocks (its slot, fetch, sum and command
clocks), up to 363.0 ps, and the global-route hook's clock mend did not
reach them (trial E2: 99.1 ps after the mend). The hook's mend splits or
moves the drivers of clock nets over 50 ps on the router's estimate, and
``clknet_leaf_296_clk_regs`` was the first net it mended in the third
build (104.7 ps, seven sinks over 51.9 um).

3. Global-route stage on the probe's tree
=========================================

The lane's global-route stage (``make lane-route`` up to global route,
with the hook of commit d99b703) was then run on the probe's tree step, at
four threads. Its first route ended with 170 gcells over after its 30
extra iterations (162 on M4), where the third build's ended with none. The
flow's incremental route for the power recovery then ended over capacity as
well, and its estimate after the antenna step stopped the stage:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A second run with the antenna step skipped (``SKIP_ANTENNA_REPAIR=1``,
the kit has no antenna rules) passed that estimate, so it is the antenna
step after a route that ends over capacity which leaves the estimate no
routes. Its hook then ran (four threads) and read, after the clock mend
and the design repair:

.. code-block:: text

   [INFO FLW-0924] slow: setup WNS -297.0 ps, TNS -23737.8 ps, hold WNS -31.5 ps, TNS -63.9 ps
   [INFO FLW-0924] fast: setup WNS 61.1 ps, TNS 0.0 ps, hold WNS -56.6 ps, TNS -1823.0 ps
   [INFO FLW-0925] Insertion to banks at slow: min 213.6, mean 238.5, max 256.7 ps, spread 43.0 ps, 8 pins
   [INFO FLW-0925] Insertion to flops at fast: min 182.0, mean 210.5, max 257.1 ps, spread 75.1 ps, 18361 pins
   [INFO FLW-0925] Insertion to flops at slow: min 277.8, mean 311.2, max 349.5 ps, spread 71.7 ps, 18361 pins

The mend took the two outlying nets, so the flops kept 71.7 ps at SS
(99.1 ps in trial E2 at the same point). Setup stood at -297.0 ps before
the timing repair (-126.8 ps in trial E), on 1,692 endpoints. The run was
stopped in that timing repair at the end of the session, so the stage's
final figures on the probe's tree are not known. The probe's tree had 3,289 fewer hold buffers, so the
overflow comes from where the cells went, which was not read.

The first routes' last overflow lies on one column in both builds. The
third build's report after its 25th extra iteration and its final report
name gcells at x = 92.9 to 96.9 um (y = 44 to 123 um), and the probe's
final report puts 33 of its 38 lines at x = 91.8 to 97.5 um, along the
whole band between the bank rows and at the banks' corners (y = 41 to 43
and 125 to 129 um). The lane grid's M5 strap pair at x = 93.12 and
93.31 um stands in that column, 1.4 um west of the middle banks' east pin
front (x = 94.72 um). A scratch copy of the third build's tree step with
that strap pair and its vias removed routed with 1,363, 106, 58, 38 and 4
gcells over after 5 to 25 extra iterations (1,480, 205, 76, 27 and 3 with
the strap) and ended with none after 28; its last overflow lay at bank
6's north-east corner (x = 91 to 97.5 um, y = 39 to 48.5 um). The strap
is therefore not the cause. The corner where the middle banks' east pin
fronts meet the band between the rows is, on both routes. That copy's
first route spread the flops over 173.5 ps (a slot clock leaf of bank 6
at 432.8 ps), so the spread of one first route varies by tens of ps with
small changes of the routing.

A first route on the probe's tree with 50 extra iterations allowed ended
with no overflow after 38, flops at 280.9 to 394.0 ps at SS (spread
113.1 ps, before the hook's mend), setup -123.3 ps at SS and hold
-81.7 ps at FF before repair, and an estimate after an empty incremental
route then worked. The lane's global route now allows 50 extra
iterations (``LANE_GRT_ARGS``).

4. Open
=======

- The clock estimate on the router's layers, for the lane's next build
  from its tree step; the hook's figures on such a tree are not known.
- The stage's figures after the timing repair on such a tree, and the
  bank leads after it, are not known; setup before that repair was
  170 ps worse than on the third build's tree.
