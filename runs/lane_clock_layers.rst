===============================
Lane clock layers at global route
===============================

The lane's first global route on the 187.272 x 168.210 um outline (commit
f898593) had no overflow, but its repair ran for 9,433 s and ended with
setup at -167.3 ps and hold at -69.1 ps FF. The tree had been balanced with
M5 wire (19 ohm/um), while the global router took the clock on M2 to M5,
where M2 and M3 have 46 and 36 ohm/um and the banks block M2 and M4 on
their way across. Flop insertion at SS went from 318 to 403 ps after the
tree to 340 to 506 ps at global route, and the repair met hold misses of
up to -110 ps on the bank sum registers.

Trials
======

Global route alone was run three times on the tree's database, with the
clock on different layers and the same 8% reserve, and timed with the
global-route parasitics before any repair:

.. code-block:: text

   M2-M5  [INFO FLW-0925] Insertion to flops at slow: min 340.3, mean 396.6, max 506.0 ps, spread 165.7 ps
   M3-M5  [INFO FLW-0925] Insertion to flops at slow: min 347.8, mean 397.4, max 465.9 ps, spread 118.1 ps
   M4-M5  [INFO FLW-0925] Insertion to flops at slow: min 339.6, mean 389.7, max 562.9 ps, spread 223.4 ps

On M4 and M5 alone, the leaf net ``clknet_5_24__leaf_clk_regs`` (10 loads
along the foot of the north banks, 97 um across) went round three banks,
and its wire delay grew from 18.4 ps with placement parasitics to 146.6 ps.
A comparison of every clock net's worst wire delay under both estimates
found 44 nets more than 10 ps slower at global route. Apart from that one,
all are 11 to 38 ps slower, and most of them are the sum and command
register nets of banks 1, 2 and 5, whose loads sit on both sides of a bank.

The following table gives the timing at global route before repair, at SS
unless marked.

==========================  ===============  ===============  ===============
Clock layers                M2-M5            M3-M5            M4-M5
==========================  ===============  ===============  ===============
setup WNS                   -108.8 ps        -80.0 ps         -157.8 ps
hold WNS, SS / FF           -109.8 (worst)   -24.5 / -45.6    -88.1 / -128.7
hold TNS at FF              -67,768 ps       -13,545 ps       -4,615 ps
flop insertion spread       165.7 ps         118.1 ps         223.4 ps
==========================  ===============  ===============  ===============

The M2-M5 column comes from the flow's own run, as its repair reported at
the start of each pass (hold after the setup pass, worst over both
corners), and the insertion line from its report after repair.

The clock now takes M3 to M5. The repair after global route takes every
hold miss but only the worst fifth of the setup misses (TNS_END_PERCENT of
20), because setup reads 20 to 45 ps better once the routing is extracted.

Global route with repair
========================

The flow's global route with these settings (commit 8922d47, 8 threads)
took 5,066 s, of which the repair took 3,727 s. It had no overflow. Setup
repair ended at -2.9 ps, and hold repair stopped on a bank sum register
whose path is also setup-critical:

.. code-block:: text

   Total          3443357       1043602           30.31%             0 /  0 /  0
       final |       0 |     192 |            0 |    +1.0% | -46.078 | -200.561 | g_bank[1].u_bank.sum_data[48]$_DFF_P_/D
   [INFO FLW-0924] slow: setup WNS -38.8 ps, TNS -1740.3 ps, hold WNS 13.0 ps, TNS 0.0 ps
   [INFO FLW-0924] fast: setup WNS 293.0 ps, TNS 0.0 ps, hold WNS -18.7 ps, TNS -118.1 ps
   [INFO FLW-0925] Insertion to flops at slow: min 343.6, mean 394.1, max 528.4 ps, spread 184.8 ps, 17419 pins

The following table compares the two global routes after their repair.

==========================  ===============  ===============
Figure                      f898593, M2-M5   8922d47, M3-M5
==========================  ===============  ===============
repair time                 9,433 s          3,727 s
setup WNS / TNS, SS         -167.3 / -642.0  -38.8 / -1,740.3
hold WNS, SS / FF           -20.5 / -69.1    +13.0 / -18.7
hold TNS at FF              -3,250.9 ps      -118.1 ps
hold buffers at this step   308              192
flop insertion, SS          340.3 to 506.0   343.6 to 528.4
bank lead at FF             45.5 to 120.1    45.7 to 71.3
==========================  ===============  ===============

The setup TNS is larger because only a fifth of the endpoints were
repaired. The latest flop is again on a leaf net that crosses the banks,
``g_bank[0].u_bank.macro_read`` at 527.7 ps.

Detailed routing
================

Detailed routing started from this database on 8 threads and was stopped
after its sixth pass, 4 h 30 min in, because it was not converging:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 84571.
   [INFO DRT-0199]   Number of violations = 50120.
   [INFO DRT-0199]   Number of violations = 47010.
   [INFO DRT-0199]   Number of violations = 34251.
   [INFO DRT-0199]   Number of violations = 30310.
   [INFO DRT-0199]   Number of violations = 27441.

Its report after the sixth pass (iteration 5) lists 26,016 violations,
with at most 10,000 of one kind. They are end-of-line keep-outs (10,000),
shorts (7,942), metal spacing (2,712), end-of-line spacing (2,525) and
cut spacing (2,073), on M4 (8,394), M2 (7,608) and M3 (6,657). Nearly all
lie in the band between the two bank rows, from x = 40 to 120 um and
y = 40 to 120 um, where the queue and combine logic of all eight banks is
placed at the placer's density of 0.62. Global routing with an 8% reserve
counted no overflow there, so its capacity figure was too optimistic for
this band, and the global router's M2 to M5 usage of 30% over the lane
says little about it. Lower placement density in that band (padding or a
routability-driven placement) and a larger reserve are the next steps;
neither was run. The lane has no routed database, GDS or hand-off views
on this RTL.

Open
====

The tree builder places the leaf nets without regard to the banks, so about
40 clock nets still cross a bank at global route. Splitting such nets by
the side of the bank that their loads sit on was not tried. Neither was a
tree with fewer levels (larger sink clusters), which would also shorten the
lane's part of the insertion.
