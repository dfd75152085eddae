==================================
WANGARATTA-AIC integration notes
==================================

1. Placement in the SoC
=======================

The block is a rectangle of about 1.2:1 with its ports grouped by the unit
that abuts each edge. The equalizer abuts the north edge (``re_``), the LDPC
decoder the east edge (``llrN_``), and the ACK decoder and the residual-power
consumer the south edge (``ack_``, ``res_``). ``clk`` enters at a pin on the
south edge at the southwest corner, next to the SoC's clock source. Scan and
``rst_n`` are on the south edge. Two blocks are used, one per uplink chain,
and they share nothing.

The outline, pin positions and power grid are set by the flow scripts in
flow/scripts and are described in the block specification, sections 14 and
15. The top routes on M1 to M7, and M8 and M9 carry power only.

2. Clock and reset
==================

The block has one clock at 1.0 GHz and nothing asynchronous. The budgets
below count from the mean clock arrival at the block's port registers, so the
SoC's clock must arrive at ``clk`` with the latency that the block's own tree
expects (block specification, section 11).

``rst_n`` is synchronous and active low, and must be held low for at least
4 cycles. After reset the block clears its LLR banks for 256 cycles and
accepts no transfer until that ends (interface document, section 6).

3. Port budgets
===============

3.1 Block ports
---------------

The following table lists the delays outside the block that each interface
may use, against the mean clock arrival. The minimum (hold) budget is 0 ps on
every port.

==============  ==========  ====================================
Interface       Edge        Budget, inputs and outputs (func)
==============  ==========  ====================================
``re_``         north       400 ps
``ack_``        south       500 ps
``res_``        south       500 ps
``llrN_``       east        400 ps
``rst_n``       south       500 ps
``scan_``       south       40% of the 10 ns shift period
==============  ==========  ====================================

Every port is registered inside the block. The sending and receiving logic
should drive from and sample into registers near the block's edge, with
BUFx4-class drivers and loads of about 4 fF, as the constraints assume.

3.2 Lane ports
--------------

Each lane ``aic_lane`` is hardened once and placed four times, and the same
budgets hold at every placement. They count from the lane's own mean clock
arrival at its registers and are derived in the block specification, section
12. The minimum of -45 ps lets the spine's data change 45 ps before that
arrival on inputs, and holds the lane's outputs until 45 ps after it, so the
lane carries the hold margin of the boundary for all four copies. The
following table gives the budgets by interface, as set in the lane's
constraints of each mode. The flow's own constraints use the functional
figures.

==========  ======  ============================================  =========  =========  =========  =========
Interface   Way     Ports                                         Func max   Func min   Shift max  Shift min
==========  ======  ============================================  =========  =========  =========  =========
``in_``     input   ``in_valid``, ``in_kind[1:0]``,               400        -45        4000       -45
                    ``in_data[63:0]``
``in_``     output  ``in_ready``                                  400        -45        4000       -45
reset       input   ``rst_n``                                     400        -45        4000       -45
``llr_``    input   ``llr_start``, ``llr_credit``                 400        -45        4000       -45
``llr_``    output  ``llr_avail``, ``llr_valid``, ``llr_last``,   400        -45        4000       -45
                    ``llr_data[127:0]``
``scan_``   input   ``scan_in[3:0]``, ``scan_en``                 400        -45        4000       -45
``scan_``   output  ``scan_out[3:0]``                             400        -45        4000       -45
==========  ======  ============================================  =========  =========  =========  =========

All figures are in ps. In the functional mode ``scan_en`` is held at 0 by
case analysis, and in the flow's constraints, which cover both modes, its
paths take ten cycles for setup because it changes only around shift.

The hand-off SDC of each mode (section 5) gives the same budgets as numbers
against the ideal clock edge. The lane's mean arrival at the corner of the
file is added to each input delay and subtracted from each output delay, and
the figure used is written in the file's header.

4. Modes
========

The block has two modes: functional (``scan_en`` = 0, 1.0 ns) and scan shift
(``scan_en`` = 1, 10 ns). Twenty scan chains run from ``scan_in[19:0]`` to
``scan_out[19:0]``. Chains 0 to 15 pass through the lanes (lane n carries
chains 4n to 4n + 3), and chains 16 to 19 hold the spine's flops. Scan
flops of this kit have only an inverted output, so each chain inverts an odd
or even number of times, and the test program must follow the chain
description written with the netlist. Scan stitching and its chain
description come with the first full pass of the flow and are not in this
release.

5. Hand-off views
=================

The block is handed over as GDS, LEF, Liberty at the slow, typical and fast
corners, the gate netlist, SPEF and the SDC of each mode, all built by the
Makefile. None of these has been built yet: both levels are placed but not
routed, so this release has no hand-off views, and the README lists what is
open.
