=====================================
Trial synthesis of the lane partition
=====================================

The lane was synthesized at ``QUEUE_DEPTH`` 8 and 16 to fix the default
before the floorplan, pins and grid. Both runs used ``make lane-trial``
(Yosys through the flow, corner WC, LVT and RVT, DFFHQx4 excluded), with the
depth passed as a top parameter for the trial only. Figures come from
``reports/synth_stat.txt`` of each run, before scan and repair.

Results
=======

The following table lists the mapped netlists. Standard-cell area leaves out
the eight fakeram_256x64 macros (688 um2 each in their Liberty view).

===========  ========  ==========  ======  ===========  ===================
depth        cells     buffers     flops   clock gates  std-cell area (um2)
===========  ========  ==========  ======  ===========  ===================
8            42,966    2,495       10,904  115          6,390
16           58,015    3,411       16,880  179          9,064
===========  ========  ==========  ======  ===========  ===================

The plan expected about 24,000 cells and 7,000 flops at depth 8. The counts
are higher because the queue holds its entries in 10,904 flops and the
remaining logic maps into many small cells of about 0.08 um2 each.

An earlier version of the queue, in which any stream could write any slot of
a bank queue, mapped to 86,351 cells at depth 8 and 139,313 at depth 16. It
was replaced by a queue in which each stream owns every eighth slot, with a
small queue of per-cycle arrival masks that keeps the order of accumulation.

Choice of depth
===============

With each stream owning every eighth slot, depth 8 gives one slot per stream
and bank. The testbench was run at depths 8, 12 and 16
(``signoff run signoff/aic_lane.toml --only bench``). The workload and
pressure runs dropped ``re_tready`` in the data phase at 8 and 12:

.. code-block:: text

   depth 8:  RE1: re_tready 0 in the data phase of slot 4, at RE index 686
   depth 12: RE1: re_tready 0 in the data phase of slot 4, at RE index 717
   depth 16: bench 13 of 13 items passed, re_per_kcycle=1000

``QUEUE_DEPTH`` is therefore 16, the only accepted depth that meets the
throughput target. The lane then holds 58,015 cells against the
specification's planned 48,000, which is within the 1.5 times that the size
check allows but above the plan. The four lanes and the top's own 21,300
cells come to about 253,000 cells, against the plan's 110,000.

Not checked here: timing, which is judged at placement in the flow runs.
