# WANGARATTA-AIC

WANGARATTA-AIC is the PUSCH HARQ-ACK canceller and de-rate-matcher of the
uplink chain of a 5G baseband SoC. It takes equalized REs for four layers on a
176-bit AXI4-Stream, holds the REs reserved for a one- or two-bit HARQ-ACK in
four 256x128 SRAMs, cancels the ACK symbol once the ACK decoder answers and
reports the residual power, and de-rate-matches each layer into a
16,384-position buffer of 8-bit LLRs that the LDPC decoder reads over a credit
link. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a lane
partition `aic_lane` hardened once and placed four times under the top `aic`.

![routed top: a lane in each quadrant, the spine and the four hold SRAMs in the cross between them](runs/aic_routed_rebuilt.png)

The picture is the top routed on the rebuilt lane's views
([Top spine tree trials](runs/top_tree_trial.rst), section 6), with each
lane shown as its abstract.

**Status: not signed off.** The lane has been rebuilt from synthesis and
routed to GDS with no router violation ([Lane rebuilt from RTL](runs/lane_rebuild.rst)).
Its sign-off run passes equivalence, the RTL check, gate-level simulation,
power, LVS, bench and coverage, and misses hold by 5.5 ps at FF on two
paths, the slew limit on 316 pins, the clock slew on 24 pins and the IR
drop (0.68% against 0.5%). The top has been routed on the rebuilt lane's
views with no router violation and signed off (top spine tree trials,
sections 7 to 9): hold met at every corner, setup -8.0 ps on three
endpoints, which the top's new ECO stage mends (+8.7 ps, and every slack
item passes, in a copy); LVS, DRC, equivalence and the RTL check pass; port skew
is met; 23 clock-slew pins, 12 slew pins and the IR drop (4.44% against
2.5%, at a pile of wire-length buffers by the south edge) miss. Flat timing
over both levels meets insertion (572.4 ps) and tap spread, and misses skew
(118.0 ps) and the spine offset. Changes for the lane's IR drop ([Lane power
grid at the bank backs](runs/lane_power_grid.rst)) and clock slew at both
levels ([Lane clock slew and congested routes](runs/lane_clock_slew.rst))
are in a third lane build ([Lane third build](runs/lane_third_build.rst)).
Its global route lost the tree's balance to routes round the congested
middle bank pairs: the first route spread the flops over 101.8 ps at SS
(49.8 ps at the tree step), and the hook's later incremental routes took
clock and signal nets round the same area again. The hook now holds the
tree's drivers in place, keeps the registers' masters out of its repairs
and routes the timing repair's nets once; its trial is in that record, and
the lane has not yet been routed from it. The top's IR drop came from its
grid, not from the wire buffers: the strip along the south edge had no VDD
strap of M8 within reach east of x = 200 um. The top grid now has M8 and M9
at a 5.4 um pitch for each rail and the bumps feed their straps along the
pad; a top built on the new grid in a scratch folder routed with no
violation and passed the IR check at 1.19% VDD and 1.63% VSS against 2.5%
([Top power grid](runs/top_power_grid.rst)). The top is built again on the
final lane's views.

## Targets and measured results

The table compares the specification's targets with the latest measured
figures, the run record or run that gave each, and the commit it ran on. The
records are [Lane routed to GDS](runs/lane_route.rst) (lane routed) and
[Top on the routed lane's views](runs/top_routed_lane.rst) (top routed).

| target | limit | measured | record or run | commit |
|---|---|---|---|---|
| throughput, data phase | 1000 RE per kcycle | 1000 in the workload and aligned runs | [Bank queue head and accept timing](runs/queue_timing.rst); `signoff run ... --only lock,design,bench` passes again | f196b06 |
| first LLR after start | 9 cycles at most | 8 | same | f196b06 |
| bench, coverage, mutants | all items; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass at both levels; coverage 99.50% and 99.08% (top), 99.42% and 99.09% (lane); mutants 28 and 18 (top), 28 and 20 (lane) | `signoff run ... --only lock,design,bench,coverage,mutants` | f196b06 (coverage figures 9860001) |
| setup and hold, lane, extracted | 0 ps | rebuilt lane: setup met at SS (+3.9 ps in the flow after 34 threshold-voltage swaps), hold -5.5 ps at FF on 2 endpoints | [Lane rebuilt from RTL](runs/lane_rebuild.rst), section 5; lane sign-off run | 5909151 |
| setup and hold, top, extracted | 0 ps | top on the rebuilt lane's views: setup -8.0 ps at SS (3 endpoints), +8.7 ps after the top ECO stage's one swap (a copy; every slack item then passes); hold met at every corner and mode | top spine tree trials, sections 7 and 9; `signoff run` on the top and on the copy | 96a5897 (ECO stage b41fe9b) |
| setup and hold, flat over both levels | 0 ps | top on the rebuilt lane's views, before the top's ECO: SS func setup -8.0 ps (the top's 3 endpoints), hold +20.5 ps; FF func hold -5.5 ps (the lane's 2 paths in each lane), setup +171.4 ps; shift mode with every flop clocked: SS met, FF hold -5.5 ps on the same paths | top spine tree trials, section 9; `flat_timing.py --corner SS/FF --mode func/shift` | 96a5897 |
| insertion delay | 595 ps | 572.4 ps at SS over both levels (lane taps 239.9 to 247.5 ps) | top spine tree trials, section 9 | 96a5897 |
| skew over both levels | 100 ps | 118.0 ps at SS, 116.8 ps at FF | top spine tree trials, section 9 | 96a5897 |
| tap spread | 15 ps | 7.7 ps at SS | top spine tree trials, section 9 | 96a5897 |
| SRAM clock lead | 40 to 50 ps at FF | rebuilt lane's banks 18.4 to 54.6 ps (banks 0, 1 and 4 short; the bank branches of 16e3246, 43.9 to 46.8 ps on the tree step's database, came after this build); hold SRAMs 25.4 to 34.9 ps on the routed top, 43.7 to 47.0 ps at the top probe's global route | lane rebuild, section 5; top routed, section 4; top spine tree trials, section 5 | 5909151; 5e24cec; 26e3c23 |
| port register spread | 50 ps in the sign-off clocks check | met on the top routed on the rebuilt lane's views | top spine tree trials, section 7 | 96a5897 |
| hold buffers, SLVT share | 10% of area, 28% of cells | rebuilt lane 7.61% of area (15,241 buffers), 7.38% SLVT; top on the rebuilt lane's views 7.88% of area (5,798 buffers), 1.73% SLVT | `cell_shares.py` on each level's `6_final.odb` | 5909151; 96a5897 |
| channel width | 12 um | 11.83 um between the lane rows | `channels.py` on the top's `6_final.odb` | 96a5897 |
| die outline, top | about 1.2:1 | 439.128 x 366.930 um, 1.20:1 | block specification, section 14.3 | |
| static IR drop | 2.5% top, 0.5% lane | top on the rebuilt lane's views: 4.44% (strip along the south edge without a VDD strap of M8 in reach); 1.19% VDD and 1.63% VSS in a probe on that top with the new grid and feed; rebuilt lane: 0.68% (21 points at row ends beside the banks), 0.42% in a probe with the new strap pair | top spine tree trials, section 7; [Top power grid](runs/top_power_grid.rst); [Lane power grid at the bank backs](runs/lane_power_grid.rst) | 96a5897; 5d9668d; 5909151; 18c705f |
| equivalence, routed lane | every register equal | rebuilt lane: equiv, rtl and gatesim pass | lane sign-off run on the rebuilt lane | 5909151 |
| size | cells setting of the locked limits: 48,000 lane, 28,000 top, synthesized at most 1.5 times that | lane 68,059 synthesized, 79,595 routed without fill and taps; top 28,129 synthesized | [Bank queue head and accept timing](runs/queue_timing.rst), lane routed, [First placement of both levels](runs/placement.rst) | |
| scan chains | every flop on a chain | rebuilt lane: 4 chains of 4,590, 4,590, 4,590 and 4,591 flops shifted clean through `6_final.odb`; 20 chains shifted clean through the top routed on the rebuilt lane's views (`scan_shift.sh`) | lane rebuild; top spine tree trials, section 7 | 5909151; 96a5897 |
| reset, four-state | no unknown control output | passes, quiet and with a transfer after reset | `make check-reset` in CI | every landing |

## Closed and open

These targets are met on the latest levels: the bench, coverage and mutants,
throughput and first LLR, detailed routing without violation at both levels,
equivalence, RTL check, LVS and scan shift at both levels, the rebuilt
lane's gate-level simulation, power, setup, hold-buffer and SLVT shares,
the top's gate-level runs (with the assertion fix), DRC, port skew, hold,
hold-buffer and SLVT shares, the flat insertion delay and tap spread, the
channel width and the reset simulation.

Each miss of a sign-off run stands in signoff/pending with its figure and
cause, and the project's own targets stand there under keys without a colon.
The open items are these.

- The rebuilt lane misses hold by 5.5 ps at FF on two paths, the slew limit
  on 316 pins and the capacitance limit on 2, clock slew on 24 pins at TT,
  and IR drop (0.68% against 0.5%, at row ends beside the banks). Its banks
  0, 1 and 4 lead by 18.4 to 33.8 ps at FF, against 40 to 50. A third lane
  build carries the fixes (bank branches, clock slew mend, the strap pair
  at the banks' backs, the ECO's hold swaps). Its global route spreads the
  flops over about 100 ps at SS against 49.8 ps at the tree step, from
  routes round the congested middle bank pairs; with the hook's new holds
  (trial E) the tree kept that state through the repairs, and the stage
  ended at -96.8 ps setup on two endpoints (a wire-buffer net routed round
  the congestion); one more setup pass after that route (trial E2,
  d99b703) closed the stage at +21.0 ps setup at SS and -13.7 ps hold at
  FF, and detailed routing starts from it
  ([Lane third build](runs/lane_third_build.rst), sections 4 to 8).
- The top routed on the rebuilt lane's views misses setup by 8.0 ps on three
  endpoints (its new ECO stage mends them in a copy), clock slew on 23 pins
  (the route hook now mends clock nets), the slew limit on 12 pins and the
  IR drop (4.44% against 2.5%). The IR drop's cause was the grid (the strip
  along the south edge had no VDD strap of M8 within reach), and the new
  grid passed in a probe (1.19% and 1.63%); it enters with the top's next
  build, on the third lane's views.
- Flat timing over both levels misses skew (118.0 ps against 100) and the
  spine offset (26 to 46 ps against 20), and hold at FF by the lane's own
  5.5 ps in each lane.
- Neither level has a row in runs/signoff.csv, which waits for a run that
  passes.
- Crowded slots (WANGARATTA-AIC interface, section 3.1) can hold
  `re_tready` in the data phase. The lane's assertion of rule IN2 excepts
  every hold of the bank queues, because the lane cannot tell a crowded slot
  from its own signals.

## Building and testing

The project needs the tools of this machine kind: the `signoff` command (the
project's sign-off, which is not part of this repository), OpenROAD-flow-
scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3. `make model`
also needs Debian's `rumur`, which its script installs.

The test command, run by CI on every landing:

    make ci

It runs the four-state reset simulation with its failing case,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
lane's flow through global placement with its constraint, macro and supply
checks, the floorplan and scan rule check and the scan shift through the
lane's chains (each with a failing case), and `signoff run --early` on both
levels, and ends with a line `ci: N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make model` | runs the Murphi models of the bank pipeline and the LLR link (outside CI) |
| `make lane-trial` | trial synthesis of the lane at QUEUE_DEPTH 8 and 16 |
| `make lane-place` | lane synthesis, floorplan and placement |
| `make lane-cts` | lane clock tree, bank clock lead and repair |
| `make lane-route`, `make lane-eco`, `make lane-final` | lane routing, timing repair on the extracted routing, fill, extraction and GDS |
| `make lane-views` | lane LEF and Liberty views from the routed lane, one corner per session |
| `make lane-stage-views` | lane views from an unfinished stage, so that the top can start early |
| `make top-place` | top synthesis, floorplan and placement on the lane views |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | top trunk, H-tree and spine tree, global route, detailed route, timing repair on the extracted routing, fill, extraction and GDS |
| `make top-bumps` | supply feed points for the top's sign-off configuration |
| `make check-reset`, `make check-scan-lane` | the project's reset and scan simulations |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan rules of the placed lane and top |
| `make images` | placed layout pictures into runs/ |
| `make views` | hand-off views of the routed lane and top into build/views (GDS, LEF, Liberty at SS, TT and FF, netlists with the scan chains, SPEF, self-contained SDC of each mode) |
| `make signoff` | every level to GDS and views, the sign-off command on each level and the project's own checks (hours, outside CI) |

The project's own checks for targets that the sign-off command does not
measure are in scripts/checks: flat timing over both levels
(`flat_timing.py`), insertion, skew and tap spread (`clock_report.tcl`),
hold-buffer and SLVT shares (`cell_shares.py`), channel widths
(`channels.py`), utilization (`utilization.py`), the scan shift
(`scan_shift.sh`) and the reset simulation (`reset_sim.sh`).
tests/checks/bad_inputs.sh shows each layout check failing on a doctored
input. The layout checks have run on the routed top (top routed record,
section 6).

`build/` holds every result and is not committed. Each stage reruns when the
content of its inputs changes.

## Documents

- The block specification (doc/specification.rst), with its floorplan,
  clocks, budgets and power grid.
- The WANGARATTA-AIC interface (doc/interface.rst), with the ports and the
  cycle rules that the testbench checks.
- The integration notes (doc/integration.rst), with placement, clock, port
  budgets, modes, scan chains, reset and the hand-off views.
- The design review (doc/design_review.rst), with the review findings and
  the runs that cover them.
- runs/, with the table of runs and the record of each run that decided
  something.

## RTL freeze

The RTL was frozen at commit e041ccf, whose lane port gates were the last
functional change ([Lane bank pitch](runs/lane_bank_pitch.rst)). The changes
before it each came from a failing bench run or a timing report: send
registers for the stall run ([Send registers ahead of the bank
queues](runs/stall_fix.rst)), the pipelined queue control ([Bank queue head
and accept timing](runs/queue_timing.rst)) and the port gates' enable path
after the lane's tree. Any later RTL change needs such a reason. Coverage
runs in CI from the freeze.

Two lane changes followed the freeze in commit f196b06, and the lane's
layout is rebuilt from synthesis for them.

- Assertions of rules IN1 to IN4 at the lane's pins and of the bank queue's
  two registered forecasts (design review, Q3 and Q6). The testbench judges
  only the block's pins, so these rules were checked nowhere, and the
  assertions add no logic because synthesis reads the RTL without them.
- Eight copies of the readout's last pair-select register, one for each 16
  bits of `llr_data`. The single register drove 44 loads across the lane and
  started the routed lane's worst setup path (-84.6 ps at SS before the ECO,
  with `llr_data` port registers still among the endpoints that miss after
  it, lane routed record, section 3), and each copy can be placed beside its
  own port registers.

One more change touches the assertions only. In the top's sign-off run on
the rebuilt lane, gate-level simulation of the top's synthesised netlist
failed every run at the first clock edge on the queue's forecast assertion:
a lane takes its reset through the spine's registered reset, so at that edge
its registers still held the run's random or all-ones start, and the checks
judged them. The assertions of both lane files now sit with a
`checks_on` register under `ifndef SYNTHESIS` and start at the lane's first
reset. Synthesis reads the RTL with `SYNTHESIS` defined and without
assertions, so the netlist is the same (a lane synthesis of this RTL gave a
netlist byte for byte that of the rebuilt lane); the lane's bench passes again
(`signoff run ... --only lock,design,bench`), and the top's gate-level runs
are judged again with the next top build.
