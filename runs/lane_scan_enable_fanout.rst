=======================================
Lane global placement and scan enable
=======================================

1. Run
======

The CI flow of a clean copy took 22 minutes on eight threads, against a
target of well under 20. Most of it was the lane's global placement
(``3_3_place_gp``), at 15 minutes, of which 837 s went to the
``global_placement`` command and 712 s of that to the first repair of its
timing-driven mode:

.. code-block:: text

      44         0 |     +0.0% |       0 |       0 |             0 |     55247
     756     final |     +2.9% |     275 |    1663 |           536 |         0

2. Cause and fix
================

The scan swap had connected every SE pin to ``scan_en`` at the floorplan,
so the placer's repair buffered a net of 16,880 loads on a placement that
was still far from spread. With the SE pins left open in a copy of the same
database, the same command took 257 s.

The swap now leaves SE and SI open, and the stitch step after global
placement connects both, so the enable is buffered once, by the repair
that follows placement.

3. Results
==========

The following table compares the lane before and after the change, with
the slack of the global and detailed placement reports at the slow corner.

===================  ===============  ===============  ==========  ==========
run                  global place     CI flow          WNS global  WNS final
===================  ===============  ===============  ==========  ==========
SE at floorplan      15 min 16 s      22 min 6 s       -38.5 ps    -1.2 ps
SE at stitching      5 min 15 s       13 min 26 s      -20.6 ps    -2.2 ps
===================  ===============  ===============  ==========  ==========

4. Not checked
==============

The time was measured on an idle machine. Hold, which the flow repairs
after the clock tree, was not judged.
