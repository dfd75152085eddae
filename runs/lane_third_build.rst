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

4. Open
=======

The bank branches' routes at global route (their guide lengths on the
first route and after each incremental route), then global route again,
detailed route, the ECO, finish, views and the lane's sign-off, and then the
top on its views.
