===================================
Top on the 439.128 x 366.930 um die
===================================

1. Run
======

The top was taken from synthesis through global route (``make top-place``,
``top-cts`` and ``top-grt``) on the 439.128 x 366.930 um die, on four
threads. The lane has no routed database on this RTL and outline, so its
views come from ``make lane-stage-views`` on the lane's clock-tree database
of the same RTL and outline, the register-file placement of the lane
routability run record (``views_4_cts``). Their clock latency is only close
to that of a routed lane (the view's clock tree paths are 230.3 and
393.6 ps at SS), so every boundary, insertion and skew figure below is an
estimate. Figures are at SS unless FF or TT is named.

Placement ran once. The tree step ran twice (pass 1 and pass 2) and global
route once, on pass 2. Two settings of the tree builder's clusters were
tried after that (section 6).
The tree-step figures were read again in a session of their own on each
``4_cts.odb``, with placement parasitics and every clock wire on M3 to M5,
as the tree step times the spine, and they equal the step's own report. Global route
figures use the router's parasitics. Clock pin slew was read at TT in a
session with the typical libraries and the lane's typical view. These
sessions, and those that read cell and net locations from the databases,
are not part of the flow.

2. Placement
============

The placement hook gave the following, with the port rules of the earlier
port-path trial on the 429.624 x 358.290 um die (FLW-0911 and FLW-0912 in
their corrected form) and the new scan output buffers:

.. code-block:: text

   [INFO FLW-0909] Port registers: 792 moved beside their pins.
   [INFO FLW-0911] Output registers' input gates: 20 moved beside their input pins.
   [INFO FLW-0912] Gates between port cells only: 6 moved beside them.
   [INFO FLW-0910] Lane boundary registers: 512 moved beside the lane pins.
   [INFO FLW-0944] Scan outputs: 4 buffered beside their pins.

Setup after legalization was -1.3 ps (TNS -2.2 ps) with ideal clocks.
``make check-floorplan-top`` passed every item (arm 45.08 um, channel
11.83 um, ring 4.99 um, four chains of 1,098 flops). ``make top-bumps``
gave 56 VDD and 56 VSS bumps with 84 feed points each, which now stand in
the top's sign-off configuration. The placed top is shown in
``aic_placed.png``. The spine's cells gather around the hold SRAMs and
spill into the channel between the lanes, from x = 138 to 295 um, while
the ends of the arm stay nearly empty.

3. Causes
=========

3.1 Canceller gated clocks
--------------------------

Cancellers 0 and 1 spread over the arm and into the channel (x = 138 to
295 um, y = 36 to 188 um). The tree builder did build a tree under each
gate, but its leaf buffers stood where its H-tree branch points fell, moved
off the lanes and SRAMs to free sites in the arm, up to 152 um from the
flops that they drive. At TT, 170 of the 370 flops of those two gates
were over the specification's clock slew limit of 60 ps:

.. code-block:: text

   CLKWORST 303.5 g_canceller[1].u_canceller.residual_q[3]$_DFF_P_/CLK clknet_4_15__leaf_clk_gated_2
   FARNET clknet_4_15__leaf_clk_gated_2  driver clkbuf_4_15__f_clk_gated_2  loads 23 farthest 152.3 um

The flops of cancellers 2 and 3 stayed in the arm, and their clock pins
stayed under 15 ps.

3.2 Ring registers
------------------

The ``re_`` input registers at the north edge were fed from the spine root
through the tree builder's levels and a 124 um wire that its wire repair
buffered (``wire9492``, BUFx24). Their leaves came 64 ps after the
spine's middle leaves before padding, and leaf padding cannot make a late
leaf earlier. The port register ``g_link[3].u_link.llr_last``, which
legalization had put at the channel's east end (x = 433 um, inside the
lanes' edge), stayed on the spine tree behind two repair buffers and a
152 um wire. The worst hold paths at FF of pass 1 ended in the rings:

.. code-block:: text

   g_link[2].u_link.llr_data[20]$_DFF_P_/SI   -55.5 (VIOLATED)
   u_input.beat_config$_DFF_P_/D              -45.8 (VIOLATED)
   u_ack.response[0]$_SDFFE_PN0P_/SI          -45.4 (VIOLATED)

The hold repair stopped on the first of them (RSZ-0064).

3.3 SRAM clock pins
-------------------

The chain of each hold SRAM ended in a BUFx2 where that size came closest
to its lead, which gave two SRAM clock pins 77.7 ps of slew at TT.

3.4 Scan outputs
----------------

The flow buffers the ports before global placement, while ``scan_out[19:16]``
are still tied low. The hook stitches the top's chains after that, so the
four outputs came straight from the last flop of each chain.

4. Changes
==========

The changes are listed in the following table. No RTL, SDC budget, timing
exception or locked limit was changed.

==================================  ==============================================
File                                Change
==================================  ==============================================
``flow/scripts/top_place.tcl``      Port rules of the earlier trial: an output
                                    takes its register back through buffers and
                                    inverters, the input rule counts logic gates
                                    only, an input reaching at most four output
                                    registers takes their gates (FLW-0911), and a
                                    gate between port cells only follows them
                                    (FLW-0912). A BUFx4 beside each of
                                    ``scan_out[19:16]`` (FLW-0944).
``flow/scripts/htree_build.tcl``    A branch from the centre to each ring (east,
                                    north and south), with repeaters at least
                                    every 75 um, for the registers in the ring
                                    and up to a ring width inside the lanes' edge.
``flow/scripts/top_cts.tcl``        Every buffer of the tree builder and of its
                                    wire repair moves to the centre of its loads,
                                    deepest first, then legalization and
                                    ``repair_clock_nets`` (FLW-0945). The SRAM
                                    chains end in BUFx4 or larger.
``signoff/aic.toml``                Bump list of the new floorplan.
==================================  ==============================================

The repeater rule of the earlier trial (FLW-0943 in ``top_route.tcl``) was
not taken over. That trial's global route with it took 55 minutes of slew
repair for 579 buffers and then stopped with congestion. On this die 161
repeaters stand in the rings beside a lane with their driver and loads
elsewhere (135 of them below the southeast lane), and the global route
below ended without overflow with them in place.

5. Results
==========

The figures of the two tree-step passes and of the global route on pass 2
are given in the following table. Slack and TNS are in ps. Clock slew
counts register, SRAM and lane clock pins over 60 ps at TT. Slew misses are
pins over the Liberty limits at SS and FF.

===================================  ================  ================  ================
Figure                               tree step,        tree step,        global route,
                                     pass 1            pass 2            pass 2
===================================  ================  ================  ================
setup WNS / TNS, SS                  -36.2 / -196      -77.4 / -113      -17.3 / -98
setup WNS, FF                        +143.5            +102.5            +151.3
hold WNS / TNS, SS                   -24.6 / -101      +19.9 / 0         +32.5 / 0
hold WNS / TNS, FF                   -55.5 / -1,872    +19.8 / 0         +19.9 / 0
hold buffers added                   308               4,130             129
clock pins over 60 ps at TT          254               198               218
worst clock pin slew at TT           303.5             134.3             133.3
canceller clock pins over 60 ps      170               8                 1
slew misses (Liberty)                179               184               8
tap spread, SS / FF                  0.4 / 0.4         0.3 / 0.3         1.7 / 2.3
insertion to the latest lane flop    669.0             669.8             676.9
spine flops, mean, SS                586.6             570.4             580.0
lanes' flops, mean, SS               573.8             575.5             577.0
overflow                                                                 0
===================================  ================  ================  ================

The spine figures of the tree step are entry-aligned on M3 to M5 (FLW-0938),
and those of global route come from ``5_htree.rpt``. Of the 4,130 hold
buffers of pass 2, 3,049 stand on scan shift paths, which now repair to
the 20 ps margin instead of stopping at -55.5 ps. They take 301 um2, 6.1%
of the top's cell area of 4,962 um2 (the limit is 10%). With the ring
branches and the tree buffers over their loads, the spine's leaves came to
435.5 to 598.5 ps before padding and 564.4 to 602.2 ps after it (pass 1:
476.6 to 640.9 and 602.6 to 673.7 ps). The hold SRAMs lead their
registers by 46.7 to 59.1 ps at FF after global route, against 40 to 50.

The global route ended without overflow in both of its routes:

.. code-block:: text

   Total          8455480        733792            8.68%             0 /  0 /  0
   [INFO FLW-0931] Rerouting 7 trunk and H-tree nets on M6 and M7, 677 um off them
   Total          8455480        735621            8.70%             0 /  0 /  0
   [WARNING FLW-0935] Trunk and H-tree nets keep 64 um of guides off M6 and M7
   [WARNING FLW-0940] Slew violations after the last incremental route: 8
   worst slack max -17.3
   worst slack min 19.9
   tns max -98.1

The link port paths, which missed by 120 ps of setup and 77 ps of hold in
the trial sign-off on the earlier die, have margin after global route. The
worst of each kind is given in the following table.

=======================================================  ========  ========
Worst link path after global route (ps)                  SS        FF
=======================================================  ========  ========
setup into ``llrN_avail`` outputs                        +227.8    +408.1
setup from ``llrN_start`` to ``llr_avail``               +139.1    +356.5
setup into ``start_pending``                             +104.0    +381.8
hold into ``llrN_`` outputs                              +53.5     +28.3
hold from ``llrN_start`` and ``llrN_credit``             +97.5     +26.9
=======================================================  ========  ========

The four scan outputs are driven by their BUFx4 port buffers. The worst
setup paths after global route are ``rst_n`` to ``u_input.re_tready``
(-17.3 ps), which crosses the die from the south pin to the north ring
through an AND5 and an OA211, and the ``re_`` parser's paths from
``u_input.beat_data`` in the north ring to ``u_lane_mux.entry_common[3]``
(-8.6 ps), through 13 gates.

6. Cluster trials
=================

The spine's and the east ring's clock pins over 60 ps at TT (section 7)
sit on leaves whose 40 or 41 sinks stand in a line. Two settings of the
tree builder were tried on the same placement.

A third tree step in the flow gave the tree builder
``-sink_clustering_max_diameter 40`` in place of 80. The tree builder
reported the new bound but formed the same clusters (73 for the spine and
14 for the east ring, as in pass 2), and the step repeated pass 2 figure
for figure as far as it ran:

.. code-block:: text

   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 40 and with maximum cluster diameter of 40.0 um.
   [INFO CTS-0019]  Total number of sinks after clustering: 73.
   [INFO FLW-0945] Tree buffers: 227 moved to the centre of their loads.
   [INFO FLW-0929] Spine leaves padded with 628 buffers, from 564.4 to 602.2 ps at slow

It was stopped during the SRAM chains, and the setting went back to 80 um,
so the databases and hooks of the flow are those of pass 2.

A scratch copy of the flow scripts with ``-sink_clustering_size 20`` was
then run from the same ``3_place.odb`` through the tree step and global
route, outside the flow's build folder. It formed 145 spine and 27 east
ring clusters and padded the spine's leaves with 800 buffers, to 555.7 to
601.7 ps. Its tree step compares with pass 2 as given in the following table
(tree step, placement parasitics).

=================================  ============  ============
Figure                             pass 2        clusters of 20
=================================  ============  ============
setup WNS / TNS, SS                -77.4 / -113  -69.5 / -98
hold WNS, SS and FF                +19.8         +19.2
hold buffers added                 4,130         4,242
clock pins over 60 ps at TT        198           39
worst clock pin slew at TT         134.3         90.2
spine clock pins over 60 ps        120           22
east ring clock pins over 60 ps    66            5
=================================  ============  ============

Its first global route ended without overflow (8,455,515 tracks, 8.70%
used, 0 / 0 / 0). Its timing repair and H-tree pass had not finished when
this record was written, so the setting is not in the flow's scripts.

7. Open and not run
===================

* After the global route of pass 2, 149 spine and 68 east ring clock pins
  were over 60 ps at TT (up to 126.3 and 133.3 ps). The tree builder had
  strung clusters of 40 or 41 sinks along the lines of boundary registers
  beside the lanes' port edges (up to 107 um) and along the east ring (up
  to 159 um). In pass 1, with clusters such as 41 sinks within 14 x 39 um,
  no spine clock pin was over 54.8 ps. Section 6 gives the trials.
* Insertion to the latest lane flop is 676.9 ps against the
  specification's 595 ps. The top's part is 283.3 ps and the view's latest
  lane path 393.6 ps.
* Setup misses of 17.3 and 8.6 ps remain after global route, on the two
  logic paths above.
* Eight repeater inputs, seven of them in the east ring, are over the
  Liberty slew limit after global route, up to 624.5 ps at ``wire8487/A``.
  Each ends a net of 180 to 225 um between its pins. Four of those nets took
  462 to 613 um of guides, and the other four 186 to 255 um.
  The 161 repeaters that stand in the rings beside the lanes were left
  where the placement put them.
* The hold SRAMs lead their input registers by up to 59.1 ps at FF after
  global route, against 40 to 50 ps.
* Detailed routing, extraction, the final report, ``signoff run`` and flat
  timing were not run, so the trial sign-off's port skew, gated-clock slew,
  port-buffer and link figures have not been judged again on this die.
