# WANGARATTA-AIC

WANGARATTA-AIC is the PUSCH HARQ-ACK canceller and de-rate-matcher of the
uplink chain of a 5G baseband SoC. It takes equalized REs for four layers on a
176-bit AXI4-Stream, holds the REs reserved for a one- or two-bit HARQ-ACK in
four 256x128 SRAMs, cancels the ACK symbol once the ACK decoder answers and
reports the residual power, and de-rate-matches each layer into a
16,384-position buffer of 8-bit LLRs that the LDPC decoder reads over a credit
link. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a lane
partition `aic_lane` hardened once and placed four times under the top `aic`.

![routed lane: eight banks in two rows of pairs, ports on the east edge](runs/aic_lane_routed.png)

**Status: not signed off.** The RTL is frozen, and every bench run,
coverage and the mutants pass at both levels. Both levels are routed to GDS
with no router violation and have had full sign-off runs (lane 19 checks
passed, top 23), and flat timing has run over both levels
(runs/lane_route.rst, runs/top_routed_lane.rst). The misses are listed in
signoff/pending: the lane's netlist differs from the RTL in two registers,
because the tree step's scan reorder moved a buffer that also fed logic
(corrected and checked on a trial tree step, not yet rebuilt), setup misses
by about 32 ps at both levels, and insertion, skew, port skew and the hold
SRAMs' clock lead miss at the top. See "Open items".

## Targets and measured results

The table compares the specification's targets with the latest measured
figure and the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| throughput, data phase | 1000 RE per kcycle | 1000 in the workload and aligned runs; no bench run drops `re_tready` in the data phase | bench, `signoff run signoff/aic.toml --only lock,design,bench`, runs/stall_fix.rst |
| first LLR after start | 9 cycles at most | 8 | same run |
| bench items | all | 15 of 15 at both levels | same run |
| coverage, lines and branches | 90% | passes at both levels (3 of 3 items); 99.50% and 99.08% at the top and 99.42% and 99.09% at the lane | `signoff run ... --only lock,design,bench,coverage,mutants`, runs/lane_bank_pitch.rst |
| mutants | 26 of 30, 14 of 20 | 28 and 18 at the top, 28 and 20 at the lane, with the lane port's gates of the lane bank pitch run record; the spine input's filler mutant is caught by the check of rule RE3, and every survivor (top 12, 13, 91 and 108, lane 20 and 23) is argued in the block specification, section 16.4 | same run, runs/lane_bank_pitch.rst, runs/top_survivors.rst |
| setup at SS, placed, lane | within 50 ps at placement | -3.4 ps with the banks in pairs facing shared gaps (-4.4 ps with 28 um gaps facing east) | runs/lane_bank_pitch.rst |
| setup at SS, placed, top | within 50 ps at placement | -4.0 ps (TNS -13.7 ps) | runs/legal_setup_repair.rst |
| setup and hold, lane, after the tree | 0 ps | setup -24.6 ps (TNS -92.8 ps), hold +19.6 ps (SS) and +5.9 ps (FF), 2,525 hold buffers, banks in pairs | runs/lane_bank_pitch.rst |
| setup and hold, lane, global route | 0 ps | overflow 0 at the 20% reserve with the banks in pairs; after its repair setup -58.7 ps (TNS -7.9 ns) at SS on the router's parasitics, hold +9.4 ps at FF | runs/lane_bank_pitch.rst |
| setup and hold, lane, routed | 0 ps | detailed route with 0 violations; on the extracted routing setup -84.6 ps, after 163 threshold-voltage swaps -31.9 ps (TNS -178.1 ps) at SS (missed); hold +10.7 ps (SS) and +2.0 ps (FF) | runs/lane_route.rst |
| SRAM clock lead | 40 to 50 ps | lane banks 40.9 to 49.5 ps at FF on the routed lane (met); hold SRAMs 25.4 to 34.9 ps at FF on the routed top (missed) | runs/lane_route.rst, runs/top_routed_lane.rst |
| setup and hold, flat, extracted, SS and FF | 0 ps | SS func: setup -74.7 ps (lane queue to the top's scan_out_q[4] through the lane's unbuffered scan_out[0]), hold +11.3 ps; FF func: hold -7.0 ps (llr1_data[97] output), setup +180.7 ps; SS shift: met; FF shift not finished (missed) | scripts/checks/flat_timing.py, runs/top_routed_lane.rst |
| insertion delay | 595 ps | 672.5 ps at SS in flat timing over both levels (top 244.5 ps to the lane taps, lane 344.0 to 429.4 ps) (missed) | scripts/checks/flat_timing.py, runs/top_routed_lane.rst |
| tap spread | 15 ps | 4.8 ps at SS in flat timing, 4.2 ps in the routed top's clock report | runs/top_routed_lane.rst |
| skew over both levels | 100 ps | 196.0 ps at SS in flat timing (missed); the routed lane alone spreads its flops over 85.4 ps | runs/top_routed_lane.rst, runs/lane_route.rst |
| setup and hold, top | 0 ps | routed top, sign-off run: setup -31.5 ps at SS (43 endpoints), hold -4.3 ps at FF (5 endpoints) (missed) | runs/top_routed_lane.rst |
| hold buffers, SLVT share | 10% of area, 28% of cells | routed lane 2.04% of area and 0 SLVT cells; routed top 6.06% of area (4,200 buffers) and 0 SLVT cells (`cell_shares.py`, passed) | runs/lane_route.rst, runs/top_routed_lane.rst |
| channel width | 12 um | 11.83 um between the lane rows (routed top, `channels.py`) | runs/top_routed_lane.rst |
| starting utilization, lane | 54% | 54.0% planned on the 192.024 x 172.530 um outline (56.8% on the previous outline) | doc/specification.rst section 14.2, runs/queue_timing.rst |
| die outline, top | about 1.2:1 | 439.128 x 366.930 um, 1.20:1 | flow/aic/config.mk |
| static IR drop | 2.5% top, 0.5% lane | top: sign-off's ir check passes with the bump feed points; lane: not run by sign-off (the workload fails on its final netlist), the flow's own analysis read 0.80% and 0.73% | runs/top_routed_lane.rst, runs/lane_route.rst |
| equivalence, routed lane | every register equal to the RTL | 2 of 18,347 registers differ (missed; scan reorder at the tree step) | runs/lane_route.rst |
| lane size | 48,000 cells planned | 68,059 cells after synthesis, 79,595 routed (without fill and taps) | runs/queue_timing.rst, runs/lane_route.rst |
| scan chains | every flop on a chain | 20 top chains shifted clean through the routed top with the final lane netlists (16 through lanes, 4,589 flops each; 4 spine chains of 1,098) | scripts/checks/scan_shift.sh, runs/top_routed_lane.rst |
| reset, four-state | no unknown control output | none in 660 cycles, quiet and with a transfer after reset | scripts/checks/reset_sim.sh |

## Building and testing

The project needs the tools of this machine kind: the `signoff` command (the
project's sign-off, which is not part of this repository), OpenROAD-flow-
scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3. `make model`
also needs Debian's `rumur`, which its script installs.

The test command, run by CI on every landing:

    make ci

It runs the four-state reset simulation with its failing case,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's
flow through global placement with its constraint, macro and supply checks,
the floorplan and scan rule check and the scan shift through the lane's
chains (each with a failing case), and `signoff run --early` on both levels,
and ends with a line `ci: N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make model` | runs the Murphi models of the bank pipeline and the LLR link (outside CI) |
| `make lane-trial` | trial synthesis of the lane at QUEUE_DEPTH 8 and 16 |
| `make lane-place` | lane synthesis, floorplan and placement |
| `make lane-cts` | lane clock tree, bank clock lead and repair |
| `make lane-route`, `make lane-eco`, `make lane-final` | lane routing, timing repair on the extracted routing, fill, extraction and GDS |
| `make lane-views` | lane LEF and Liberty views from the routed lane, one corner per session |
| `make top-place` | top synthesis, floorplan and placement on the lane views |
| `make check-reset`, `make check-scan-lane` | the project's reset and scan simulations |
| `make images` | layout pictures into runs/ |
| `make views` | hand-off views of the routed lane and top into build/views (GDS, LEF, Liberty at SS, TT and FF, netlists with the scan chains, SPEF, self-contained SDC of each mode) |

The project's own checks for targets that the sign-off command does not
measure are in scripts/checks: flat timing over both levels
(`flat_timing.py`), insertion, skew and tap spread (`clock_report.tcl`),
hold-buffer and SLVT shares (`cell_shares.py`), channel widths
(`channels.py`), utilization (`utilization.py`), the scan shift
(`scan_shift.sh`) and the reset simulation (`reset_sim.sh`).
tests/checks/bad_inputs.sh shows each layout check failing on a doctored
input. The layout checks have run only on placed databases so far.

`build/` holds every result and is not committed; each stage reruns when the
content of its inputs changes.

## Documents

- doc/specification.rst: the block specification, with its floorplan, clocks,
  budgets and power grid.
- doc/interface.rst: ports and the cycle rules that the testbench checks.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the table of runs and the record of each run that decided something.

## RTL freeze

The RTL was frozen at commit e041ccf, whose lane port gates were the last
functional change (runs/lane_bank_pitch.rst). The changes before it each came
from a failing bench run or a timing report: send registers for the stall run
(runs/stall_fix.rst), the pipelined queue control (runs/queue_timing.rst) and
the port gates' enable path after the lane's tree. Any later RTL change needs
such a reason. Coverage runs in CI from the freeze.

Two lane changes followed the freeze, and the lane's layout is rebuilt from
synthesis for them.

- Assertions of rules IN1 to IN4 at the lane's pins and of the bank queue's
  two registered forecasts (design review, Q3 and Q6). The testbench judges
  only the block's pins, so these rules were checked nowhere, and the
  assertions add no logic because synthesis reads the RTL without them.
- Eight copies of the readout's last pair-select register, one for each 16
  bits of `llr_data`. The single register drove 44 loads across the lane and
  started the routed lane's worst setup path (-84.6 ps at SS before the ECO,
  with `llr_data` port registers still among the endpoints that miss after
  it, runs/lane_route.rst), and each copy can be placed beside its own port
  registers.

## Open items

Each miss of a sign-off run stands in signoff/pending with its figure and
cause, and the project's own targets stand there under keys without a
colon. The main open items are these.

- The routed lane's netlist differs from the RTL in two registers. At the
  tree step the scan reorder reconnected a buffer that fed both a scan
  output and logic (runs/lane_route.rst, section 6). The reorder script now
  takes the port off such a net and renames the net, and a trial tree step
  with it passes the equivalence check and the scan shift; the lane has to
  be rebuilt from its tree step, which is about four hours of flow.
- The routed lane misses setup by 31.9 ps at SS on 11 endpoints, has 182
  pins over the slew limit at SS and 13 clock pins over 60 ps at TT. Its
  ECO can only swap threshold voltages, because the detailed route after
  a sizing ECO took every net again (runs/lane_route.rst, section 4).
  `scan_out[0]` has no port buffer.
- The routed top misses setup by 31.5 ps and hold by 4.3 ps on the
  extracted routing, its port registers spread up to 97 ps from their mean,
  and the lane's cell in its GDS differs from the lane's abstract (lvs,
  drc), with 1,300 M6 width markers near the centre (runs/top_routed_lane.rst).
- Insertion is 672.5 ps at SS against 595 ps, and the skew over both
  levels 196.0 ps against 100 ps (flat timing). The lane's own tree takes
  344.0 to 429.4 ps, against the 300 ps budgeted for it.
- Crowded slots (interface, section 3.1) can hold `re_tready` in the data
  phase. The lane's assertion of rule IN2 excepts every hold of the bank
  queues, because the lane cannot tell a crowded slot from its own signals
  (design review, Q3).
- The lane maps to 79,595 routed cells against the planned 48,000. Its
  outline is 192.024 x 172.530 um to keep 54%, and the top's die
  439.128 x 366.930 um.
