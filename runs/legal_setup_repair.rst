=====================================
Setup repair after legalization
=====================================

1. Run
======

Both levels were rebuilt with the scan enable connected at stitching, on
the same RTL as the first placement. The top's repair
after global placement closed at 0.0 ps, but legalization of the port
registers, which the placement hook piles up beside their pins, left it
at -40.1 ps on seven paths from ``u_input.beat_data`` into
``u_lane_mux.entry_lane`` through about twenty levels of logic:

.. code-block:: text

     96.8   96.8 v u_input.beat_data[174]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     62.6  588.7 v place5873/Y (BUFx6f_ASAP7_75t_L)
            975.3   data arrival time
            -37.0   slack (VIOLATED)

2. Fix
======

The hook ``flow/scripts/place_legal_repair.tcl`` runs a second setup
repair on the legal placement of both levels, and legalizes again only the
cells that it changed. Hold is still left for the clock tree.

3. Results
==========

The following table gives the setup slack at the slow corner, with 5%
derates and 30 ps of uncertainty, from a fresh timing session on each
level's ``3_place.odb``.

=========  ==================  ===========  ===========  ======  ========
level      run                 WNS (ps)     TNS (ps)     cells   SLVT
=========  ==================  ===========  ===========  ======  ========
aic_lane   before              -2.2         -5.9
aic_lane   after               -1.0         -2.3         58,902  0
aic        before              -40.1        -89.2
aic        after               -4.0         -13.7        31,213  0
=========  ==================  ===========  ===========  ======  ========

Cell counts leave out the 4,590 and 8,340 tap and end cells. Both levels
are within 50 ps of the 1.0 ns period at placement, with ideal clocks.

4. Open
=======

The seven failing top endpoints are all in ``u_lane_mux.entry_lane`` and
start at ``u_input.beat_data``. The select logic between them should gain
a register stage in the RTL, since the clock tree and routing will take
more than the 4 ps left. Hold was not judged: with ideal clocks the lane
shows 854 endpoints and the top 507 below the hold budgets, which the
flow repairs after the clock tree.
