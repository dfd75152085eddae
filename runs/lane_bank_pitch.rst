=================
Lane bank pitch
=================

The lane's global route after the clock tree stayed over capacity with the
banks at a pitch of 28.72 um (12 um gaps), first on the spread placement and
then with register files beside the banks (lane routability run record).
This record follows the runs that widened the gaps to 28 um, and the two
changes to the clock that the tree then called for.

Slot placement
==============

Global placement of the current RTL, with the flow's padding and density of
0.58, was run on both floorplans. The slot flops of a queue are pulled
between their stream's write data, which reaches all eight banks, and their
bank's fetch mux. With the rows packed at the west end, every slot spread
towards the streams. With 28 um gaps the rows reach x = 152 um and each
bank's slots stay near it:

.. code-block:: text

   12 um gaps   128 slots, median box 139.5 x 62.0 um, max 161.0 x 80.2 um
   28 um gaps   128 slots, median box  47.7 x 77.8 um, max  65.4 x 99.8 um

Regions for the slot flops were tried first and dropped. The placer counts
a region as fixed area for every other cell, and at the slot flops' own
density a region also counted 523 um2 of fixed area inside it that no
layout explains (GPL-0301, utilization 115.6%). Regions large enough to
pass left the rest of the lane at 70 to 84%.

Global route
============

A probe built the stock tree on the 28 um placement, without the flow's
repair, and routed it globally with the flow's 20% reserve:

.. code-block:: text

   iteration    5: 2,304 gcells over
   iteration   10:   311
   iteration   15:   100
   iteration   20:    15

   M2              680674        346733           50.94%             0 /  0 /  0
   M3              969063        502693           51.87%             0 /  0 /  0
   M4              732446        266585           36.40%             0 /  0 /  0
   M5              700085        122946           17.56%             0 /  0 /  0
   Total          3082268       1238957           40.20%             0 /  0 /  0

The spread placement with 12 um gaps (earlier RTL) had ended 3,291 gcells
over at the same reserve.

Clock
=====

On the 28 um placement the tree left setup at -128.5 ps before repair, and
repair stalled at -48.6 ps after 2,000 iterations, on the enable of the
port's main clock gate. The gate is clocked 148 ps ahead of the beat
registers it drives and needs 72 ps of setup, while its enable waits for
``beat_take``, which comes from the stall of all eight banks:

.. code-block:: text

   396.6  g_stream[7].u_coalescer.gather_mask[3]/CLK
  1258.7  u_port.u_main_gate.u_cell/ENA   (17 levels of logic)
   248.3  u_port.u_main_gate.u_cell/CLK
  -112.1  slack (probe, before repair)

The port's gates now open on any new beat, and ``beat_take`` selects the
main register's data instead (RTL, lane port). The skid register loads on
every accepted beat, which is never read while the main register is free.
The bench passes at both levels with the change.

The gated branches also reached their registers up to 49 ps ahead of the
mean flop arrival of 369.9 ps at SS (a bank's sum register at 298 ps under
a launch at 414 ps gave -107 ps). The tree builder's -balance_levels option
left the spread at 89.8 ps and raised hold TNS, so a step of the flow's own
now puts buffers ahead of each early gate's clock pin (cts_gate_balance.tcl).
On the probe's tree it delayed 51 gated branches and cut the flop spread at
SS from 87.7 to 55.4 ps.

Flow run
========

The flow then ran on the new RTL with 28 um gaps, through placement, the
tree and global route, on eight threads (build of 2026-12-25):

.. code-block:: text

   placement       worst slack max -4.4 ps (SS)
   [INFO FLW-0942] 22 gated branches delayed by 18 BUFx2_ASAP7_75t_L stages of 22.0 ps toward 358.7 ps at slow, latest still 14.1 ps short.
   before repair   slow: setup WNS -159.7 ps, TNS -13315.9 ps, hold WNS -93.8 ps
   after repair    slow: setup WNS -6.8 ps, TNS -6.9 ps, hold WNS 10.7 ps, TNS 0.0 ps
                   fast: setup WNS 290.4 ps, TNS 0.0 ps, hold WNS 9.4 ps, TNS 0.0 ps
                   Insertion to flops at slow: min 340.9, mean 365.7, max 399.0 ps, spread 58.1 ps
                   Insertion to banks at fast: min 158.4, mean 166.8, max 178.0 ps
   [INFO RSZ-0032] Inserted 3855 hold buffers.

Setup repair after the tree now ends at -6.8 ps in 23 minutes, where it
had stalled at -48.6 ps. Global route with the 20% reserve ended over
capacity, because the 3,855 hold buffers and the repair raised the demand
from 1,238,957 (probe) to 1,468,733:

.. code-block:: text

   M2              680900        376601           55.31%             1 /  0 / 133
   M3              969063        598975           61.81%             1 /  1 / 14
   M4              732454        294575           40.22%             2 /  0 / 263
   M5              700085        198582           28.37%             1 /  1 / 21
   Total          3082502       1468733           47.65%             5 /  2 / 431

No gcell is more than two tracks over. Most of the overflow lies across
the south banks 5 and 6, where single nets were routed through the macro.
These nets join a bank's combine registers, placed in the gap behind the
bank (x = 39 to 44 um for bank 5), to its combine logic in the gap in
front of its pins (x = 65 to 75 um). The placer measures wirelength
through the macro, which has no horizontal track below M5.

With every bank's pins facing east, each gap is closed on one side by the
back of the next bank, and cells of that bank can sit there. A floorplan
with the banks in pairs, their pins facing a shared gap of 40.5 um and
their backs 3 um apart, was tried next.

Paired banks
============

The trial floorplan puts each row's banks in two pairs, MY then R0, whose
pins face a shared gap of 40.5 um, with the pairs' backs 3 um apart. It ran
from the same synthesis through global route with the same flow on four
threads (variant ``exp_pair`` of the build):

.. code-block:: text

   placement       worst slack max -3.4 ps (SS)
   after repair    slow: setup WNS -24.6 ps, TNS -92.8 ps, hold WNS 19.6 ps, TNS 0.0 ps
                   fast: setup WNS 261.3 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
                   Insertion to flops at slow: min 325.3, mean 351.3, max 379.9 ps, spread 54.6 ps
                   Insertion to banks at fast: min 158.3, mean 160.3, max 162.1 ps
   [INFO RSZ-0032] Inserted 2525 hold buffers.

   global route    iteration 5: 936 gcells over, 10: 43, 15: 16
   M2              680839        354212           52.03%             0 /  0 /  0
   M3              968611        506769           52.32%             0 /  0 /  0
   M4              732833        288944           39.43%             0 /  0 /  0
   M5              700825        128468           18.33%             0 /  0 /  0
   Total          3083108       1278393           41.46%             0 /  0 /  0

After global route, repair on the router's parasitics took 37 minutes,
added 104 buffers and 1,226 hold buffers, and ended as follows:

.. code-block:: text

   [INFO FLW-0924] slow: setup WNS -58.7 ps, TNS -7948.8 ps, hold WNS 21.0 ps, TNS 0.0 ps
   [INFO FLW-0924] fast: setup WNS 123.2 ps, TNS 0.0 ps, hold WNS 9.4 ps, TNS 0.0 ps
   [INFO FLW-0925] Insertion to flops at slow: min 345.5, mean 376.7, max 450.2 ps, spread 104.7 ps, 18347 pins

The worst paths end at the readout's output register, behind the pair
select ``stage_pair``, which drives a chain of four buffers of fanout 29
to 53 (+71.6 ps on placement parasitics, -65 ps on the router's). The
router's clock wires also widen the flop spread from 54.6 to 104.7 ps.

Global route ends without overflow at the 20% reserve. The flow's own run
of the committed scripts (``make`` to global route, eight threads) then gave
the same figures line for line: -3.4 ps at placement, -24.6 ps and 2,525
hold buffers after the tree, no overflow, and -58.7 ps and 1,226 hold
buffers after global route's repair. The tree is 14 ps
shorter on the mean and needed 1,330 fewer hold buffers, and setup after
the tree misses by 24.6 ps (TNS -92.8 ps), against -6.8 ps for the 28 um
gaps. The paired floorplan is now the flow's (lane_floorplan.tcl), and the
floorplan check expects the MY and R0 pattern; it fails on the 28 um
placement with all banks MY.

Detailed route
==============

The detailed route of the paired trial's global route (eight threads) was
converging when this record was written:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40520.      (iteration 0, 35 minutes)
       Completing 80% with 13991 violations.            (iteration 1)

It uses about 22 GB. It had not finished, and is to be made again
from the flow's global route (``make lane-route``).

Not run
=======

Detailed route, ECO, GDS, the lane's views and its sign-off run were not
made when this record was written. The flow's run with 28 um gaps was
stopped in the repair after global route (921 buffers for slew and
capacitance), once the paired trial had routed globally without overflow.
The paired trial's detailed route had not finished.

Mutants
=======

The lane port's gates change the draw. ``signoff run ... --only
lock,design,bench,coverage,mutants`` passes at both levels: 28 of 30 and
18 of 20 at the top (survivors 12, 13, 91 and 108, the earlier 11, 12, 91
and 110), 28 of 30 and 20 of 20 at the lane (survivors 20 and 23), lines
and branches 99.50% and 99.08% at the top and 99.42% and 99.09% at the
lane.
