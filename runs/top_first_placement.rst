==========================================
First top placement: scan enable and ports
==========================================

1. Run
======

The top was taken through ``make top-place`` on the lane views of the
placed lane, at QUEUE_DEPTH 16, with ideal clocks. The flow SDC left
``scan_en`` free, the scan flops were on the dont-use list, and the port
and boundary registers were placed by the global placer alone.

2. Causes
=========

The worst path ran from the ``scan_en`` port to a lane's ``scan_en`` pin.
The lane view asks 522 ps of setup there, because the lane buffers the
enable out to 16,880 scan flops, so the path could never close at 1 GHz:

.. code-block:: text

   500.0  500.0 v input external delay
    79.2  689.3 v place9748/Y (BUFx12f_ASAP7_75t_L)
           775.9   data arrival time
  -522.2  447.8   library setup time
          -328.2   slack (VIOLATED)

Scan enable only changes around shift, which runs at 10 ns, and the shift
mode's own SDC times it there. The flow SDCs of both levels now give paths
from ``scan_en`` ten cycles for setup and keep the same-edge hold check.

With those paths set aside, the worst path was an LLR output. Global
placement had put the port register of ``llr2_data[57]`` midway between
its spine register and its pin, and the register, an SDFHx1 that repair
could not size, drove 18 fF with a 179 ps slew:

.. code-block:: text

   130.2  130.2 v g_link[2].u_link.llr_data[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   147.6  447.0 v wire10109/Y (BUFx12f_ASAP7_75t_R)
   209.2  656.2 ^ _45126_/Y (INVx1_ASAP7_75t_R)
           744.3   data arrival time
          -174.3   slack (VIOLATED)

The scan flops left the dont-use list, since Yosys maps no flop to them,
and the hook ``flow/scripts/top_place.tcl`` now moves every register that
meets a top port, and every register that meets a lane pin, beside that
pin after global placement.

3. Results
==========

The following table compares the detailed placement of the top before and
after the three changes, at the slow corner.

==================  ==========  ===========  ==================
run                 WNS (ps)    TNS (ns)     failing endpoints
==================  ==========  ===========  ==================
before              -328.2      -412.4       most ``scan_en`` paths
after               -77.5       -0.14        2
==================  ==========  ===========  ==================

The two remaining endpoints start at ``llr2_start``, which is used before
a register, and are covered in the placement record.

4. Not checked
==============

Hold, clock tree and routing were not run. Before the fixes, two RTL paths
also failed, which repair closed afterwards: ``u_ack.state`` to
``u_lane_mux.entry_lane`` through 20 levels of logic (-76.6 ps) and the
canceller's power accumulation (-13.6 ps).
