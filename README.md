# WANGARATTA-AIC

WANGARATTA-AIC is the PUSCH HARQ-ACK canceller and de-rate-matcher of the
uplink chain of a 5G baseband SoC. It takes equalized REs for four layers on a
176-bit AXI4-Stream, holds the REs reserved for a one- or two-bit HARQ-ACK in
four 256x128 SRAMs, cancels the ACK symbol once the ACK decoder answers and
reports the residual power, and de-rate-matches each layer into a
16,384-position buffer of 8-bit LLRs that the LDPC decoder reads over a credit
link. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a lane
partition `aic_lane` hardened once and placed four times under the top `aic`.

![routed top: four lane outlines in the quadrants, hold SRAMs in the spine](runs/aic_routed.png)

**Status: not signed off.** The RTL, the reference model and the testbench
are complete at full size, and every bench run, coverage and the mutants
pass at both levels (runs/stall_fix.rst, runs/queue_timing.rst). The
lane's placement meets setup within 5.4 ps at SS on its 192.024 x 172.530
um outline. The lane has not been routed: its detailed route on an
earlier RTL did not converge in the band between the bank rows, where the
queue slot flops spread across the lane with their clock trees. Neither a
spread placement nor register files beside the banks has yet given a
global route without overflow (runs/lane_routability.rst). The top is routed with 0
router violations on the lane's clock-tree views (picture above, on the
previous die) and has had a full sign-off run, which passes 16 checks and
lists every miss (runs/top_signoff_trial.rst). See "Open items".

## Targets and measured results

The table compares the specification's targets with the latest measured
figure and the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| throughput, data phase | 1000 RE per kcycle | 1000 in the workload and aligned runs; no bench run drops `re_tready` in the data phase | bench, `signoff run signoff/aic.toml --only lock,design,bench`, runs/stall_fix.rst |
| first LLR after start | 9 cycles at most | 8 | same run |
| bench items | all | 15 of 15 at both levels | same run |
| coverage, lines and branches | 90% | passes at both levels (3 of 3 items); 99.50% and 99.08% at the top and 99.42% and 99.08% at the lane | `signoff run ... --only lock,design,bench,coverage,mutants`, top survivors run record |
| mutants | 26 of 30, 14 of 20 | 28 and 18 at the top, 28 and 20 at the lane; top 108 is caught by the check of rule RE3, and every survivor (top 11, 12, 91 and 110, lane 20 and 23) is argued in the block specification, section 16.4 | same run, top survivors run record |
| setup at SS, placed, lane | within 50 ps at placement | -5.4 ps (TNS -43.3 ps) after the queue control was pipelined | runs/queue_timing.rst |
| setup at SS, placed, top | within 50 ps at placement | -4.0 ps (TNS -13.7 ps) | runs/legal_setup_repair.rst |
| setup and hold, lane, after the tree | 0 ps | setup -1.4 ps, hold +17.9 ps (SS) and +9.7 ps (FF), 3,124 hold buffers | runs/lane_tree_holds_scan_order.rst, commit a5a5b72 |
| setup and hold, lane, global route | 0 ps | setup -38.8 ps (SS), hold -18.7 ps (FF), overflow 0 | runs/lane_clock_layers.rst, commit 8922d47 |
| SRAM clock lead | 40 to 50 ps | lane banks 45.7 to 71.3 ps at FF after global route; hold SRAMs 42.8 to 48.2 ps at FF at the top's tree step | runs/lane_clock_layers.rst, runs/top_htree.rst |
| setup and hold, flat, extracted, SS and FF | 0 ps | not run (no routed level) | |
| insertion delay | 595 ps | 623.3 ps at SS to the latest lane flop after the top's detailed route on the lane's clock-tree views (top 255.1 ps, lane view 368.2 ps); the lane's own tree reaches 316.5 to 387.5 ps at SS on the spread placement (missed) | runs/top_htree.rst, runs/lane_routability.rst |
| tap spread | 15 ps | 2.8 ps at SS, 3.5 ps at FF after the top's detailed route, on the lane's clock-tree views | runs/top_htree.rst |
| skew over both levels | 100 ps | not judged on a routed top; the lane alone spreads its flops over 184.8 ps at SS after global route, and the spine's leaves span 240 ps at SS | runs/lane_clock_layers.rst, runs/top_htree.rst |
| setup and hold, top | 0 ps | setup -155.5 ps (TNS -6.9 ns), hold -110.8 ps at SS after detailed route on the lane's clock-tree views; 469 setup and 15 hold endpoints miss in the sign-off run | runs/top_htree.rst, runs/top_signoff_trial.rst |
| hold buffers, SLVT share | 10% of area, 28% of cells | not judged on a routed level; the lane took 3,124 hold buffers after its tree and 192 more at global route | runs/lane_tree_holds_scan_order.rst, runs/lane_clock_layers.rst |
| channel width | 12 um | 11.88 um between the lane rows (placed top) | scripts/checks/channels.py |
| starting utilization, lane | 54% | 54.0% planned on the 192.024 x 172.530 um outline (56.8% on the previous outline) | doc/specification.rst section 14.2, runs/queue_timing.rst |
| die outline, top | about 1.2:1 | 439.128 x 366.930 um, 1.20:1 | flow/aic/config.mk |
| static IR drop | 2.5% top, 0.5% lane | not run | |
| lane size | 48,000 cells planned | 68,059 cells after synthesis | runs/queue_timing.rst |
| scan chains | every flop on a chain | 4 lane chains of 4,220 flops shifted clean (placed lane) | scripts/checks/scan_shift.sh, commit 901a8fa |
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
`signoff run --only lock,design,bench,mutants` on both levels, the lane's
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

The RTL is not frozen. The lane's late clock-gate enables became data-path
holds at commit b8993db, and the bank queues gained send registers for the
stall run (runs/stall_fix.rst), so coverage does not join CI yet.

## Open items

Each miss of a sign-off run stands in signoff/pending with its figure and
cause, and the project's own targets stand there under keys without a
colon. The main open items are these.

- A legal Qm 8 slot in which a stream sends three words to one bank within
  three REs of a reserved gap, and then another word before its first one
  there is fetched, still holds `re_tready` low for a few cycles in the data
  phase (block specification, section 10.3). There, 17 different words
  reach one bank within three cycles. No bench run holds such a slot.
- The lane has not been routed. On the earlier RTL its detailed route
  stopped at 27,441 violations after six passes (runs/lane_clock_layers.rst).
  Spreading the cells (padding, density 0.58, now in the flow) kept timing
  but left global route 3,291 gcells over at a 20% reserve. Register files
  of the slot flops beside their banks shrank the slot clock trees but left
  18,689 gcells over after five iterations, over the register files, and
  were taken out of the flow (runs/lane_routability.rst). Detailed route,
  ECO, GDS, hand-off views and the lane's full sign-off run are still to be
  made.
- Insertion is 623 ps at SS against 595 ps. The top's part cannot go below
  about 255 ps over the 504 um path from the southwest `clk` pin to the far
  lane pin with these buffers, so the lane's own tree must shrink.
- The top's trial sign-off (runs/top_signoff_trial.rst) misses setup by
  120 ps and hold by 77 ps on the link's port paths, port skew by 21 ps at
  the stream input registers, slew on 94 data pins and 247 gated clock pins
  of the cancellers, and port buffers on `scan_out[19:16]`. A trial that
  moves the link's port logic to the east ring and gives the ring its own
  clock branch improved the tree step but overflowed global route, and is
  not in the flow. Flat timing, the hold-buffer and SLVT shares, IR drop
  and scan shift on routed databases have not run.
- The lane maps to 68,059 cells against the planned 48,000, within the size
  check's 1.5 times. Its outline grew to 192.024 x 172.530 um to keep 54%,
  and the top's die to 439.128 x 366.930 um; the top has not been placed
  on that die, and its supply bump list is still that of the previous die.
- The per-stream queue that replaced the plan's crossbar queue, and its send
  registers, have had no design review of their own.
