======================
Lane third build
======================

1. Run
======

The lane is built a third time from its floorplan (``make lane-cts`` and on,
eight threads, in a build folder of its own), for the changes that need a
new floorplan or tree since the rebuilt lane (lane rebuild record):

- the strap pair over the rows at the east banks' backs (lane power grid
  record, commit 18c705f);
- the bank branches of the bank hang (commit 16e3246);
- at global route: the clock slew mend, the congestion allowance for every
  incremental route and the slew rounds on the last routes (lane clock slew
  record, commits 442a236 to 701e5a1; route_grt_repair.tcl);
- the ECO stage's hold swaps (commit 08c03b4).

Its synthesis was taken from a lane synthesis of the RTL of commit ac2a40d
(the assertions' start at the first reset), whose netlist is byte for byte
that of the rebuilt lane. Figures are at SS unless FF is named; those of the
tree step are estimates with placement parasitics.

A first attempt from the same floorplan ran its tree step and stopped at
global route (EST-0104 after the clock slew mend, lane clock slew record,
section 5); its folder was then emptied by a make run from another checkout,
whose absolute paths gave other stage keys. The tree step was run again and
gave the same figures to the tenth of a picosecond.

2. Tree step
============

The tree step took 35 minutes after a placement of 25 minutes.

=====================================  ================  ================
Item                                   Before repair     After repair
=====================================  ================  ================
setup WNS at SS                        -90.5 ps          +24.4 ps
hold WNS at SS / FF                    -89.4 / -77.6 ps  -20.8 / -46.9 ps
flops at SS, min to max (spread)       242.7 to 292.3    242.9 to 292.7
                                       (49.6)            (49.8)
flops at FF, min to max (spread)       158.7 to 195.3    158.9 to 195.6
                                       (36.6)            (36.8)
banks at FF, min to max                123.5 to 141.1    124.1 to 141.4
hold buffers                           --                14,006
=====================================  ================  ================

Every bank leads its input registers by 43.3 to 48.1 ps at FF after the
bank hang (49.8 to 61.0 ps at SS), within the 40 to 50 ps of the block
specification, where the rebuilt lane's banks led by 18.4 to 54.6 ps after
extraction. The flops spread over 49.8 ps at SS against 52.6 ps on the
rebuilt lane's tree step.

3. Global route
===============

The first route ended with no overflow after 30 extra iterations (17 min).
The hook's clock slew mend then took the clock nets over 50 ps on the
router's estimate from 21 to 1 and to none in three rounds (22 copies of
drivers, the mended nets at 11.3 to 44.4 ps after their round). The design
repair after it found 300 slew misses and 898 long wires (1,229 buffers),
the setup repair worked on half of 1,367 endpoints under its 30 ps margin
(1,339 threshold-voltage swaps, 89 upsizes, 46 buffers), the hold repair
inserted 483 buffers for 1,173 endpoints under 10 ps (553 on the rebuilt
lane), and the slew rounds on the last routes went 387, 77, 40. The four
incremental routes after the repairs each ended with some gcells over
(GRT-0115, passed by the allowance; the last congestion report names one
region). The stage took 2 h 5 min.

The hook's closing report, and a fresh session on the stage's database,
read:

=====================================  ================  ================
Item                                   Third build       Rebuilt lane
=====================================  ================  ================
setup WNS at SS (TNS)                  -90.2 ps          +4.0 ps
                                       (-11.75 ns)
hold WNS at SS / FF                    -37.9 / -143.0    +28.5 / +3.3
flops at SS, min to max (spread)       272.0 to 404.5    265.3 to 344.4
                                       (132.5)           (79.1)
banks at FF, min to max                128.0 to 366.2    138.8 to 180.5
=====================================  ================  ================

Bank 5's clock pin came 366.2 ps at FF, 109.8 ps after its registers. Its
branch has two stages from ``clknet_2_2_0_clk``, and on the router's
estimate the last one, ``bank_clock_5_1`` (BUFx12, SLVT), took 254.6 ps
on a 50.3 fF input net from the first stage, against a lead of 44.9 ps on
placement parasitics at the tree step. The registers of bank 2 also came
late (281.7 ps at FF against 189 to 257 ps for the other banks'). The
global route therefore does not go on to detailed routing: the detailed
route was started and stopped. Whether the branch net was long on the
first route already, or grew in the hook's incremental routes, was not
read.

4. Why the global route lost the tree
=====================================

Scratch sessions on the stage's database and on the tree step's database
(``4_cts.odb``) read the following.

- Bank 5's branch: ``bank_clock_5_1`` stood one row (0.27 um) lower than at
  the tree step, so the legalization after one of the hook's repairs had
  moved it, and its input net ``bank_clock_net_5_0`` (77 um between pins)
  was routed again by an incremental route: its guides ran up to y = 85 um
  and back, 290 um, on M2 and M3 in one-gcell steps round the congested
  middle of the lane. No clock net was checked again after the repairs.
- The worst setup path (-90.2 ps) ended on a net of 12 loads whose last
  load's gate took 226 ps: a net that a late incremental route (the slew
  rounds come after the timing repair) had taken round the same area, with
  no timing repair after it.
- The first route itself: the flow's slack report after it read -155.7 ps,
  and the flops spread over 101.8 ps at SS (49.8 ps at the tree step). The
  overflow that its extra iterations removed lay at x = 50 to 100 um, at
  and between the two middle bank pairs (iteration 5: 1,386 gcells of
  horizontal congestion there), where the banks block the horizontal layers.
- The clock nets routed alone (``set_nets_to_route`` with the 2,721 clock
  nets, no signal nets) spread the flops over 81.4 ps: the router's layers
  (M3 at 36 ohm/um for vertical runs, against the M5 of the tree's
  estimate) cost about 30 ps at the latest flops, and only 6 nets were more
  than 10 ps slower than on placement parasitics (the worst, an upper net of
  the register tree, 18.7 ps). The remaining 20 ps of the first route's
  spread come from detours round the congestion.

A trial that routed the clock nets first and then the signal nets as an
incremental route stopped with a crash of the router (the signal nets were
not in its tables after ``set_nets_to_route``), and was not pursued.

5. Trials of the global-route hook
==================================

Each trial ran the global-route stage on the tree step's database at eight
threads in a scratch folder, with the hook's scripts copied there. The hook
reports slack and clock arrivals after each route (SS unless FF is named).

Trial A held the tree's drivers FIRM (clock buffers and gates) and kept the
hook's order: clock mend, design repair, timing repair, three slew rounds,
then one more clock mend and timing repair.

==================================  ==============  ===========  ============
After the route of                  setup WNS (ps)  hold WNS     flops, latest
                                                    SS / FF      (spread)
==================================  ==============  ===========  ============
first route                         -155.7          -21.2/-54.1  363.0 (101.8)
clock mend (3 rounds)               -155.7          -21.2/-54.1  363.0 (99.1)
design repair                       -129.7          -21.2/-54.1  363.0 (99.1)
timing repair                       -67.4           +28.4/+0.7   363.0 (99.1)
slew round 1                        -268.0          +21.5/-8.7   363.0 (99.1)
slew round 2                        -92.8           -59.8/-111.6 484.5 (218.2)
slew round 3                        -80.9           -59.8/-112.3 484.5 (218.2)
==================================  ==============  ===========  ============

The drivers held, the clock stayed as the mend left it until the second
slew round; then the flops' latest arrival rose by 121.5 ps. Every route
from the one after the timing repair on ended over capacity (GRT-0115). The
setup repair itself had reached +20.0 ps before its route. The trial was
stopped in its last timing repair.

Trial B also held the registers FIRM. The legalization after the design
repair then had no room near them, and the incremental route stopped on
congestion (GRT-0232).

On the first global route database of this build, 79 registers had another
master than at the tree step (upsized or swapped to another threshold
voltage by the timing repair) and 8 had moved: each such change marks the
register's clock net for a new route.

6. Change
=========

``route_grt_repair.tcl`` now:

- holds the clock tree's buffers and gates FIRM from the first route to
  the end of the hook, so that no legalization moves them and no
  incremental route takes their nets again; the mend's own copies and
  moves are PLACED (``route_clock_slew.tcl`` sets the status before the
  move, since odb refuses to move a FIRM instance, ODB-0359);
- keeps the registers out of the repairs (``set_dont_touch`` on
  ``all_registers -cells`` until the end of the hook), so that no resized or
  swapped register sends its clock net to a new route; the ECO stage after
  detailed route still swaps their threshold voltage;
- runs the design repair for the nets that the timing repair changes in the
  same incremental session, before their one route, in place of the slew
  rounds;
- reports slack and clock arrivals after every route.

7. Trial E
==========

Trial E ran the hook of section 6 (commit e0c125e) on the tree step's
database (eight threads, 1 h 47 min).

==================================  ==============  ===========  ============
After the route of                  setup WNS (ps)  hold WNS     flops, latest
                                                    SS / FF      (spread)
==================================  ==============  ===========  ============
first route                         -155.7          -21.2/-54.1  363.0 (101.8)
clock mend (2 rounds)               -155.7          -21.2/-54.1  363.0 (99.1)
design repair                       -126.8          -18.5/-52.7  363.0 (99.1)
timing repair with its design       -96.8           +26.0/-13.7  363.0 (99.1)
repair (one route)
==================================  ==============  ===========  ============

The tree now kept the arrivals that the mend left through every later
route (banks at 204.3 to 284.8 ps at SS), and two clock nets were over
50 ps at the end. The banks lead their input registers by 12.9 ps (bank 5)
to 107.2 ps (bank 2) at FF, where the tree step had 43.3 to 48.1 ps: the
first route made bank 2's registers late and bank 5's branch slow. The setup repair reached +21.0 ps before its route, and
596 hold buffers went in. The route after it ended over capacity
(GRT-0115), and two endpoints miss by more than 30 ps (TNS -599.2 ps at
SS): the worst, ``u_readout.llr_data[35]``, through a wire-length buffer of
the last design repair (``wire34167``, BUFx16f) whose net the route took
round the congestion, 61.8 fF and 418 ps into its one load, with its launch
clock 74.8 ps later than its capture. Hold at FF misses by 13.7 ps (TNS
-52.9 ps).

Trial E2 added one setup repair and its route after that route (the
hook of commit d99b703, the same code with its comment; eight threads,
1 h 42 min). After it: setup +21.0 ps at SS (TNS 0), hold +21.6 ps at SS
and -13.7 ps at FF (TNS -58.1 ps), the flops and banks as in trial E (flop
spread 99.1 ps at SS, bank leads 12.9 to 107.2 ps at FF), two clock nets
over 50 ps, and the last route again ended over capacity (GRT-0115). Its
database was adopted as the third build's global-route stage (its build
folder's route key written for d99b703); detailed routing has not started.

8. Detailed route
=================

Detailed routing from the adopted global route (``make lane-route`` in the
build folder, eight threads) took 2 h 15 min with a peak of 33.8 GB and
ended with no violation. The violations after each pass were:

.. code-block:: text

   49751 12485 10532 1033 252 117 35 26 26 4 3 1 1 1 1 0

The ECO stage's first report on the extracted routing read:

=====================================  ================  ================
Item                                   Global route      Detailed route
                                       (trial E2)        (extracted)
=====================================  ================  ================
setup WNS at SS                        +21.0 ps          +1.7 ps
hold WNS at SS / FF                    +21.6 / -13.7     +21.6 / -8.7
hold TNS at FF                         -58.1 ps          -17.5 ps
flops at SS, min to max (spread)       (99.1)            251.1 to 349.6
                                                         (98.5)
flops at FF, min to max (spread)       --                165.8 to 259.8
                                                         (94.0)
bank leads at FF                       12.9 to 107.2     14.6 to 103.8
=====================================  ================  ================

Setup came out 19.3 ps worse than on the router's estimate, where the
rebuilt lane had gained. The bank leads at FF were 35.9, 44.0, 103.8,
61.9, 32.6, 14.6, 52.8 and 51.4 ps for banks 0 to 7, so banks 2, 3 and 5
miss the plan's 40 to 50 ps, and banks 0, 4, 6 and 7 lie just outside it.

9. ECO
======

With its 2 ps margin the ECO stage swapped six launching flops to RVT, and
one endpoint under the margin had no cell left to swap. The final report
then read -0.4 ps at FF. With a margin of 5 ps (``eco_vt.tcl``), the stage
swapped 24 cells (18 flops, 5 BUFx2 and 1 BUFx6f, all to RVT) for the 27
endpoints under 5 ps, and the final report read:

.. code-block:: text

   [INFO FLW-0924] slow: setup WNS 1.7 ps, TNS 0.0 ps, hold WNS 31.7 ps, TNS 0.0 ps
   [INFO FLW-0924] fast: setup WNS 274.2 ps, TNS 0.0 ps, hold WNS -0.4 ps, TNS -0.4 ps

The one miss is ``g_stream[1].u_coalescer.send_data[6]`` to
``g_bank[3].u_bank.u_queue.g_slot[9].stored[6]`` at FF. Its launching flop
is RVT after the swaps and its one gate (INVx3) is RVT, so no swap is left
on the path. Its capture clock comes through a slot clock net with 42.4 ps
of wire and a slew of 127 ps at FF. A hold buffer there needs a routed ECO,
which the stage does not make, and the miss is listed. The next endpoints
read +2.2 and +4.1 ps.

A scratch session that read the final SPEF once for both corners, instead
of once for each as the flow's report does, ordered the hold paths at FF
differently (worst +0.2 ps, ``g_bank[4]`` SRAM inputs, with the path above
at +1.1 ps), so hold at FF is judged only on reads for each corner.

10. Sign-off
============

The lane's sign-off run (``signoff run signoff/aic_lane.toml -j 3``, on the
final database of section 9) gave:

==============  =======================================================
Check           Result
==============  =======================================================
lock, design,   pass
equiv, rtl,
gatesim, lvs,
drc, bench,
coverage,
power, routing,
placement,
grid, macros,
crossings, sdc
ir              0.36% VDD, 0.38% VSS against 0.5% (the rebuilt lane
                read 0.68%): the strap pair at the east banks' backs
clocks          every item passes (24 pins over 60 ps on the rebuilt
                lane)
electrical      153 pins over the slew limit at SS, 84 at TT, 73 at FF
slack           hold -4.7 ps at FF in both modes, 5 endpoints
==============  =======================================================

The pending rows of the clock and IR items were then stale, which the run
reports as a failure of each item; they are removed.

Slew. The worst pins are ``place12384/A`` (1.322 ns at SS against
0.32 ns) and the D pins of bank 2's slot registers (1.301 ns), and most of
the 153 lie on the coalescers' broadcast nets to the eight banks' queue
slots (``stored[6]`` of slots 2 and 10, ``stored[64]`` of slots 5 and 13
in every bank, 0.69 to 0.72 ns). The repair at global route bounds slew
with a 20% margin on the router's estimate, and these nets came out at two
to four times the limit after detailed routing through the congested
middle of the lane.

Hold. Four of the five misses start at an input port: ``llr_credit``
(-4.7 ps), ``llr_start`` (-4.6 ps), ``rst_n`` (-3.4 ps) and ``scan_in[2]``
(-0.1 ps). The fifth is the path of section 9 at -0.4 ps, as in the
flow. The SDC takes the register nearest the mean
clock arrival as the ports' reference (``at_mean_arrival``). The flow
picks it when the tree step reads the SDC again and keeps that register in
every SDC it writes, and after routing the register
(``g_bank[2].u_bank.u_queue.g_slot[1].stored[55]``) sits in bank 2's late
group, 200.0 ps at FF, where sign-off picks a register at 181.7 ps. The
flow therefore read these inputs' hold about 18 ps better than sign-off:

.. code-block:: text

   flow, final:  200.0249  clock network delay (propagated)   -45.0  input external delay   slack  13.6294
   sign-off:     0.1817 ... g_slot[12].stored[1]$_DFF_P_/CLK    -0.0450 input external delay  slack  -0.0047

An ECO session on a copy of the routed database that read the SDC again
after extraction found 33 endpoints under its 5 ps margin (27 before),
swapped 29 cells and still read -3.1 ps at FF, with 8 endpoints under the
margin and no cell left to swap on them. The ports' hold therefore needs
the reference read again before the hold repair at global route, not only
in the ECO. The ECO stage is unchanged in this build.

11. Open
========

- The lane's congestion round the middle bank pairs, which the first route
  already pays for with flop spread and the incremental routes with
  detours; a cure belongs to placement or the floorplan (the band between
  the bank rows and the banks' pin fronts).
- The tree is balanced on an M5 estimate while the router takes most of
  its vertical wire on M3 (lane clock wire estimate record).
- The hold misses of sections 9 and 10 (-0.4 ps inside the lane, -4.7 ps
  at the inputs).
- The 153 slew pins of section 10.
- The flop spread (98.5 ps) and the bank leads of banks 2, 3 and 5 miss
  the plan.

12. Changes for the next build
==============================

These enter with the lane's next build from its tree step and have not been
through a build:

- ``lane_rc.tcl`` estimates clock wires on M4 (horizontal) and M3
  (vertical) instead of M5 (lane clock wire estimate record);
- the global-route hook reads the SDC again after the clock slew mend, so
  that the ports' reference register is picked on the routed tree before
  the hold repair (section 10);
- the ECO stage reads the SDC again after extraction, for the same reason.
  A scratch ECO session on this build's routed database ran with it and
  read -3.1 ps at FF after its swaps (section 10).
