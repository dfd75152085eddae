# WANGARATTA-AIC

WANGARATTA-AIC is the PUSCH HARQ-ACK canceller and de-rate-matcher of the
uplink chain of a 5G baseband SoC. It takes equalized REs for four layers on a
176-bit AXI4-Stream, holds the REs reserved for a one- or two-bit HARQ-ACK in
four 256x128 SRAMs, cancels the ACK symbol once the ACK decoder answers and
reports the residual power, and de-rate-matches each layer into a
16,384-position buffer of 8-bit LLRs that the LDPC decoder reads over a credit
link. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, as a lane
partition `aic_lane` hardened once and placed four times under the top `aic`.

![placed top](runs/aic_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size; routing, the clock H-tree and the sign-off runs of layout and timing
have not been made yet. See "Open items".

## Targets and measured results

The table compares the specification's targets with the latest measured
figure and the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| throughput, data phase | 1000 RE per kcycle | 1000 | bench workload, `signoff run signoff/aic.toml --only lock,design,bench` |
| first LLR after start | 9 cycles at most | 8 | same run |
| setup at SS, placed, lane | 0 ps (50 ps allowed at placement) | see runs/runs.csv | lane placement |
| setup at SS, placed, top | 0 ps (50 ps allowed at placement) | see runs/runs.csv | top placement |
| hold at SS and FF, flat, extracted | 0 ps | not run | |
| insertion delay | 595 ps | not run (no clock tree yet) | |
| skew over both levels, tap spread | 100 ps, 15 ps | not run | |
| hold buffers, SLVT share | 10% of area, 28% of cells | not run | |
| channel width | 12 um | 12 um by floorplan | top floorplan script |
| static IR drop | 2.5% top, 0.5% lane | not run | |
| lane size | 48,000 cells planned | 58,015 cells at QUEUE_DEPTH 16 | runs/trial_synthesis.rst |
| mutants | 26 of 30, 14 of 20 | see signoff/pending | `signoff run ... --only mutants` |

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

Each miss that a sign-off run reports stands in signoff/pending with its
figure and cause.
