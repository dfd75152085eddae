# WANGARATTA-AIC

WANGARATTA-AIC is the PUSCH HARQ-ACK canceller and de-rate-matcher of the
uplink chain of a 5G baseband SoC. It takes equalized REs for four layers on a
176-bit AXI4-Stream, holds the REs reserved for a one- or two-bit HARQ-ACK in
four 256x128 SRAMs, cancels the ACK symbol once the ACK decoder answers and
reports the residual power, and de-rate-matches each layer into a
16,384-position buffer of 8-bit LLRs that the LDPC decoder reads over a credit
link. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a lane
partition `aic_lane` hardened once and placed four times under the top `aic`.

![placed top: four lanes in the quadrants, hold SRAMs in the spine](runs/aic_small.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size (runs/placement.rst), and both are within 5 ps of the period at
placement with ideal clocks. The clock H-tree, routing and the sign-off runs of layout and timing
have not been made yet. See "Open items".

## Targets and measured results

The table compares the specification's targets with the latest measured
figure and the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| throughput, data phase | 1000 RE per kcycle | 1000 in the workload run; 986 in the stall run (missed) | bench, `signoff run signoff/aic.toml --only lock,design,bench`, commit 143c68d |
| first LLR after start | 9 cycles at most | 8 | same run |
| setup at SS, placed, lane | within 50 ps at placement | -1.0 ps (TNS -2.3 ps) | runs/legal_setup_repair.rst |
| setup at SS, placed, top | within 50 ps at placement | -4.0 ps (TNS -13.7 ps); first run -77.5 ps | runs/legal_setup_repair.rst |
| setup and hold, flat, extracted, SS and FF | 0 ps | not run | |
| insertion delay | 595 ps | not run (no clock tree yet) | |
| skew over both levels, tap spread | 100 ps, 15 ps | not run | |
| hold buffers, SLVT share | 10% of area, 28% of cells | not run (no SLVT used so far) | |
| channel width | 12 um | 12 um, set by the top floorplan script | runs/placement.rst |
| starting utilization, lane | 54% | 55% | runs/placement.rst |
| die aspect ratio | about 1.2:1 | 421.4 x 350.2 um, 1.20:1 | runs/placement.rst |
| static IR drop | 2.5% top, 0.5% lane | not run | |
| lane size | 48,000 cells planned | 58,002 cells at QUEUE_DEPTH 16 | runs/trial_synthesis.rst |
| mutants | 26 of 30, 14 of 20 | not judged while the stall run fails; 26 and 18 (top), 28 and 20 (lane) with it left out | signoff/pending |

## Building and testing

The project needs the tools of this machine kind: the `signoff` command (the
project's sign-off, which is not part of this repository), OpenROAD-flow-
scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang,
OpenROAD, Verilator and Python 3. `make model` also needs Debian's `rumur`,
which its script installs.

The test command, run by CI on every landing:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
lane's flow through global placement with its constraint, macro and supply
checks, `signoff run --early` on both levels, and the floorplan and scan
rule check, and ends with a line `ci: N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make model` | runs the Murphi models of the bank pipeline and the LLR link (outside CI) |
| `make lane-trial` | trial synthesis of the lane at QUEUE_DEPTH 8 and 16 |
| `make lane-place` | lane synthesis, floorplan and placement |
| `make lane-views` | lane LEF and Liberty views, one corner per session |
| `make top-place` | top synthesis, floorplan and placement on the lane views |
| `make images` | layout pictures into runs/ |

`build/` holds every result and is not committed; each stage reruns when the
content of its inputs changes.

## Documents

- doc/specification.rst: the block specification, with its floorplan, clocks,
  budgets and power grid.
- doc/interface.rst: ports and the cycle rules that the testbench checks.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the table of runs and the record of each run that decided something.

## RTL freeze

The RTL is not frozen yet.

## Open items

Each miss of a sign-off run stands in signoff/pending with its figure and
cause. The main open items are these.

- The bench's stall run fails: on a legal crowded Qm 8 configuration the lane
  holds `re_tready` low for 12 edges in the data phase (runs/stall_diagnosis.rst).
  Until it passes, no mutant can be judged.
- The top's worst placed paths (-4.0 ps) run from `u_input.beat_data` to
  `u_lane_mux.entry_lane` through about 20 levels of logic and need a register
  stage. `aic_spine_llr_link` uses `llrN_start` before its first register and
  closes only because the placement hook puts those registers at the pin.
  Hold has not been repaired (ideal clocks), and the lane's global placement
  ended at a congestion of 1.15, a routing risk.
- The lane maps to 58,002 cells against the planned 48,000, within the size
  check's 1.5 times.
- Not made yet: the clock H-tree and trees of both levels, routing, GDS,
  hand-off views, the full `signoff run` of both levels, flat timing, the
  project's own scripts for insertion, skew, tap spread, hold-buffer and
  SLVT shares, scan shift and four-state reset simulation, and coverage.
- `make ci` runs about 25 minutes, over the 20 minutes aimed at, because it
  synthesizes and places the lane from a clean checkout.
