=====================
Top spine tree trials
=====================

1. Run
======

The top was placed on the views of the rebuilt lane's tree step (commit
1c1ef6d, SLVT libraries loaded at the top) in a probe build. Its tree step
was then repeated on that placement without timing repair: the trunk and
H-tree, the tree builder, the spine's leaf, root and ring padding and the
hold SRAM chains (``htree_build.tcl`` and ``top_cts.tcl`` up to its repair,
four threads, about 20 minutes each). Leaf arrivals are the mean of early
and late at SS, with the spine's clock wires on M3 to M5, as the step
judges them. The lanes' flops are aimed at 515.7 ps on that estimate.

2. Cause
========

On the probe's full tree step the spine's leaves arrived from 415.4 to
666.9 ps before padding, and padding can only move early leaves later. The
leaf arrivals by tree net after padding showed where the late ones came
from.

=================  ======  =======  ================  =========
Tree net           Leaves  Sinks    Arrival (ps)      Mean (ps)
=================  ======  =======  ================  =========
spine registers    145     2,892    524.1 to 564.1    543.4
one canceller      16      185      526.8 to 562.7    535.3
another canceller  16      185      592.0 to 684.4    621.4
two cancellers     32      370      537.4 to 563.7    547.4
rings              67      792      501.6 to 556.8    524.5
=================  ======  =======  ================  =========

The registers behind each of the first two cancellers' clock gates stand in
two groups, one beside the input at the north of the arm and one beside
the lane mux at the south, 88 and 113 um apart. The tree builder spanned
both from the one gate, and one canceller's southern leaves came 653 ps
and later.

3. Fix
======

A clock gate whose registers split into two groups more than 40 um apart
gets a clone on the same clock, enable and test enable for the farther
group, and each gate is placed at the centre of its own group. Cancellers
0 and 1 were split (52 and 133, 53 and 132 registers). The spine's tree
buffers were also tried in SLVT (BUFx8, BUFx12f, BUFx16f), as in the lane.

=============================  ================  ================  ================
Item                           Before            Clones, LVT       Clones, SLVT
=============================  ================  ================  ================
leaves before padding (ps)     415.4 to 666.9    415.4 to 522.1    397.4 to 503.3
pad buffers on leaves          664               520               666
top sinks after padding (ps)   501.6 to 684.4    511.4 to 547.7    502.3 to 537.5
mean of top sinks (ps)         543.2             524.8             517.7
spine flops, goal 515.7 (ps)   547.3             523.1             516.7
rings, goal 515.7 (ps)         519.2 to 540.4    532.0 to 535.7    522.8 to 527.8
=============================  ================  ================  ================

The clones and the SLVT tree were taken into the flow (commit 26e3c23).
Both trials ran without timing repair, and the figures are placement
estimates. The lanes' own spread, 79.1 ps at SS on the rebuilt lane's
global route, is now the larger part of the skew over both levels.

4. Hold mend
============

The probe's full tree step ended at -123.5 ps setup (TNS -3.58 ns). Its
hold mend had put 5 to 7 BUFx2 stages ahead of clock pins: on a scan path
from Q straight to SI, the only inputs of the path with setup slack were
the launching flop's clock pin and the clock buffers ahead of it. The mend
now stops its search at the clock network.

5. Probe through global route
=============================

The probe's tree step was run again with the clones, the SLVT spine tree
and the mend's stop at the clock network (26e3c23), and went on through
global route. The table gives the step's own reports, at SS unless FF is
named, on the estimate each step uses.

=================================  ==============  ==============
Item                               Tree step       Global route
=================================  ==============  ==============
setup WNS                          +3.8 ps         +43.6 ps
hold WNS                           +24.9 ps        +19.1 ps
lane taps, spread                  1.1 ps          0.8 ps
insertion to the latest lane flop  576.3 ps        515.0 ps
spread over all sinks, SS / FF     101.4 / 91.4    101.4 / 80.3
top flops                          492.6 to 538.7  433.8 to 493.4
hold SRAM leads at FF              37.4 to 45.2    43.7 to 47.0
overflow                           --              0
=================================  ==============  ==============

The tree step took 26 minutes and global route with its repair 32 minutes,
against 102 minutes for the tree step of the earlier probe. The lanes'
figures rest on the tree step's views of the rebuilt lane, whose flops
the lane's own global route reads 21 to 48 ps later than its tree step. The top is therefore
built again on the routed lane's views before sign-off.

6. Top on the rebuilt lane's views
==================================

The top was then started on the routed views of the rebuilt lane, whose
flops arrive at a mean of 254.6 ps at SS inside the lane (232.3 ps on the
tree-step views). Its synthesis and placement were taken from the probe,
since only the lanes' timing views differ, and the tree step onward ran on
the new views: setup +8.5 ps and hold +24.9 ps after the step's repair,
with the spine's flops at 545.3 ps against the lanes' 539.1 ps at SS. A
build from a clean checkout places the top again on the final views.

Its global route had no overflow, and the route hook's report read the
following (estimates on the router's parasitics).

=================================  ==============
Item                               Global route
=================================  ==============
setup WNS / hold WNS               +53.2 / +19.2 ps
lane taps, spread                  0.7 ps
insertion to the latest lane flop  554.5 ps
spread over all sinks, SS / FF     121.1 / 111.8 ps
top flops                          452.8 to 511.5 ps
hold SRAM leads at FF              43.8 to 46.6 ps
=================================  ==============

The spread over all sinks now comes mostly from the lane's own flops
(66.5 ps at SS after extraction) and the banks' leads ahead of them.

Its detailed route (eight threads, restarted from the global-route
database) ended with no violations after five passes (10,144, 1,048, 640,
17, 0) in 1 h 29 min, at 18.1 GB. The flow's report on the finished
database read setup -8.0 ps (TNS -21.3 ps) and hold +5.8 ps. Layout picture
``aic_routed_rebuilt.png`` (``save_layout.tcl`` on ``6_final.odb`` with the
routing shown, scaled to 1000 pixels).

7. Sign-off of the routed top
=============================

``signoff run signoff/aic.toml`` (six cores) on this top, with the rebuilt
lane's views and layout. The verdict was FAIL on gatesim, ir and the two
stale rows, and open on slack, clocks, electrical, levels (the lane's own
run) and record:

=============  =========================================================
Check          Result
=============  =========================================================
slack          fail on setup only: -8.0 ps at SS, 3 of 9,626 endpoints
               (``u_rerun.stage_valid[2]`` to
               ``g_scrambler[2].u_scrambler.x1_state[11]``); hold met at
               every corner and mode
clocks         fail on clock slew only: 23 of 4,424 pins over 60 ps at TT
               (worst 83.9 ps at ``g_link[3].u_link.spine_data[118]``);
               port skew met (it was up to 97.0 ps on the first routed top)
electrical     12 pins over the Liberty slew limit at SS (worst
               ``wire15772/A`` 428 ps)
ir             4.44% on VDD (31 mV) and 3.67% on VSS against 2.5%: 3,007
               points over, around a pile of 233 cells at x 335 to 352 um
               by the south edge, mostly BUFx16f wire-length buffers of the
               ``g_link[2].u_link.llr_data`` nets, which run from the spine
               (about 240, 33 um) along the south channel to their
               registers at the east edge (435, 77 um)
gatesim        0 of 24: the lane's queue forecast assertion fired at the
               first edge of every run (see section 8)
lvs, drc       every item passes; only the stale pending rows fail (the
               deck ran on 326 of 1,628 windows, 98 min)
equiv, rtl,    pass
bench,
coverage,
mutants,
power, ...
=============  =========================================================

The project's own checks on the same ``6_final.odb`` passed: hold buffers
7.88% of the top's logic area (5,798 buffers) and SLVT 1.73% of its cells
(``cell_shares.py``), channels of 11.832 um between the lane rows
(``channels.py``), utilization 89.7% with the lanes (40.5% beside them,
``utilization.py``), and the scan shift through all 20 chains with the
rebuilt lane's routed database (``scan_shift.sh``).

8. Gate-level runs
==================

A lane in the top takes its reset through the spine's registered reset, so
at the first clock edge of a gate-level run its registers still hold the
run's random or all-ones start, and the lane's assertions judged them. The
assertions now start at the lane's first reset (commit ac2a40d; the
netlist is unchanged). ``signoff run signoff/aic.toml --only
lock,design,gatesim`` on the same top then passed 24 of 24.

9. ECO and flat timing
======================

The top's new ECO stage (``eco_vt.tcl``, as on the lane) ran on a copy of
this top's routed database: one threshold-voltage swap, setup at SS from
-8.0 to +8.7 ps, hold unchanged (+20.5 ps at SS, +5.8 ps at FF), on its own
extraction.

Flat timing over both levels (``flat_timing.py``, sign-off parasitics of
both levels, before the top's ECO):

==========================  ==============  ==============  =========
Item                        SS func         FF func         Limit
==========================  ==============  ==============  =========
setup WNS                   -8.0 ps         +171.4 ps       0
hold WNS                    +20.5 ps        -5.5 ps         0
insertion (latest sink)     572.4 ps        --              595 ps
skew, both levels           118.0 ps        116.8 ps        100 ps
tap spread                  7.7 ps          7.5 ps          15 ps
spine offset                26.4 to 36.7    35.9 to 46.4    20 ps
==========================  ==============  ==============  =========

The setup misses are the top's three endpoints that the ECO mends; the
hold misses at FF are the lane's own two (``g_stream[0].u_coalescer.
send_data[23]`` to ``g_bank[3].u_bank.u_queue.g_slot[8].stored[23]``, -5.5
ps, and one of -2.5 ps) in each of the four lanes, which the lane's ECO now
mends by threshold-voltage swaps. Shift mode gave the same at SS (setup and
hold met) and at FF (hold -5.5 ps on the same eight paths). The skew is
mostly the lane's own spread (66.5 ps at SS after extraction). The spine
offset (block specification, section 12.3, as the script measures it
against each lane's mean) is 26 to 46 ps against 20.
