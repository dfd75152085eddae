=================================
First placement of both levels
=================================

Both levels were taken through synthesis, floorplan, scan swap, global
placement with repair and detailed placement by ``make top-place``, which
builds the lane first (``make lane-place`` and ``make lane-views``), on
the RTL of commit 77f8b33 with the flow as committed in 651f5c5, on eight
threads. Clocks are ideal at this stage, so the hold figures below are not
meaningful yet.

Results
=======

The following table gives the figures of ``reports/3_detailed_place.rpt``
and of the detailed placement log of each level, at the slow corner with 5%
derates and 30 ps of setup uncertainty.

=========  ===============  ==========  ==========  ===========  ============
level      die (um)         WNS (ps)    TNS (ps)    utilization  synth cells
=========  ===============  ==========  ==========  ===========  ============
aic_lane   183.2 x 164.2    -1.2        -2.4        55%          58,002
aic        421.4 x 350.2    -77.5       -141.2      89%          28,129
aic, fix   421.4 x 350.2    +1.9        0           89%          28,129
=========  ===============  ==========  ==========  ===========  ============

The lane meets the target of timing within 50 ps of the period at placement.
Its utilization counts the eight banks, and the top's counts the four lanes
as macros. The top's die is 1.20:1. Later runs with a setup repair after legalization
and a ten-cycle scan-enable setup in the flow SDCs are recorded in
runs/legal_setup_repair.rst (lane -1.0 ps, top -4.0 ps).

Top's worst path
================

The worst setup path of the top runs from the ``llr2_start`` pin on the east
edge through the AND gate that qualifies the start with the port's
``llrN_avail`` to ``g_link[2].u_link.start_pending``, which the placer put
next to lane 2 in the southwest quadrant:

.. code-block:: text

   400.00  400.00 ^ input external delay
    65.49  467.41 ^ input55/Y (BUFx2_ASAP7_75t_R)
    57.38  579.44 ^ place6540/Y (BUFx5_ASAP7_75t_R)
    79.38  723.71 ^ wire8816/Y (BUFx16f_ASAP7_75t_R)
   106.63  912.61 ^ place6539/Y (BUFx5_ASAP7_75t_R)
          1018.98   data arrival time
           -77.50   slack (VIOLATED)

About 450 ps go into wire and buffers across the die. The input register of
each link belongs in the east ring beside its pin, as the specification's
floorplan places it. The placement hook flow/scripts/top_place.tcl therefore
moves every output register to its pin, and every register whose D input is
within six gates of a top input, together with those gates, before repair
and legalization. The second run (row "aic, fix", same RTL, the hook of
commit 9eeceb6) closed the top at placement with a worst setup slack
of +1.85 ps and no failing endpoint.

Not done in this run: clock tree, routing, hold repair at the SRAM inputs
(the worst ideal-clock hold is -11.3 ps at ``g_hold[3].u_hold.u_sram``
``wd_in[40]``, against the macro's 50 ps hold time), and the sign-off runs
of both levels.
