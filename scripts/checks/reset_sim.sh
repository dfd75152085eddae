#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh : four-state reset simulation of the block top
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

usage() {
  echo "usage: $0 [--mutate CASE.sed] [--expect-fail]" >&2
  exit 2
}

mutation=""
expect_fail=0
while [ $# -gt 0 ]; do
  case "$1" in
    --mutate)      [ $# -ge 2 ] || usage; mutation="$2"; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *)             usage ;;
  esac
done

fail() {
  echo "reset_sim: $*"
  echo "reset_sim: 0 passed, 1 failed"
  exit 2
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_models" ] || fail "$cell_models not found"

mapfile -t sources < <(grep -hv '^\s*\(#\|$\)' rtl/common.f rtl/lane.f rtl/spine.f)
[ ${#sources[@]} -gt 0 ] || fail "empty RTL file lists"

work=build/checks/reset
if [ -n "$mutation" ]; then
  [ -f "$mutation" ] || fail "$mutation not found"
  work=build/checks/reset_$(basename "$mutation" .sed)
fi
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Mutation
# ----------------------------------------------------------------------------
# The case names its RTL file on a "# target:" line. The copy is made in the
# build folder and replaces the original in the file list.
if [ -n "$mutation" ]; then
  target=$(sed -n 's/^# target: *//p' "$mutation")
  [ -n "$target" ] && [ -f "$target" ] || fail "$mutation names no RTL file"
  mutant="$work/$(basename "$target")"
  sed -f "$mutation" "$target" > "$mutant" || fail "sed failed on $target"
  cmp -s "$target" "$mutant" && fail "$mutation changes nothing in $target"
  echo "reset_sim: $target replaced by $mutant"
  diff "$target" "$mutant" | sed 's/^/reset_sim:   /'
  for index in "${!sources[@]}"; do
    [ "${sources[$index]}" = "$target" ] && sources[$index]="$mutant"
  done
fi

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# Icarus parses no concurrent assertion, so the lane's port and queue
# assertions are left to the Verilator bench.
start=$SECONDS
if ! iverilog -g2012 -gno-assertions -o "$work/sim.vvp" -s reset_tb tests/checks/reset_tb.sv "${sources[@]}" \
     tb/fakeram_256x64.sv tb/fakeram_256x128.sv -l "$cell_models" > "$work/compile.log" 2>&1; then
  grep -v 'sorry' "$work/compile.log" | tail -n 20
  fail "compile failed, log in $work/compile.log"
fi

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
passed=0
failed=0
unknown_runs=0
for scenario in quiet offer; do
  log="$work/$scenario.log"
  option=""
  [ "$scenario" = offer ] && option=+offer
  timeout 120 vvp -n "$work/sim.vvp" $option > "$log" 2>&1
  status=$?
  grep '^reset_tb' "$log"
  unknown=$(sed -n "s/^reset_tb $scenario: .*, \([0-9]*\) unknown$/\1/p" "$log")
  if [ $status -ne 0 ] || [ -z "$unknown" ]; then
    echo "reset_sim: $scenario run ended without a result (exit $status), log in $log"
    failed=$((failed + 1))
  elif grep -q "^reset_tb $scenario: PASS$" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ "$unknown" -gt 0 ] && unknown_runs=$((unknown_runs + 1))
  fi
done

echo "reset_sim: $((SECONDS - start)) s"
echo "reset_sim: $passed passed, $failed failed"

# A mutant must fail on unknown outputs, not on a compile error or a hang.
if [ $expect_fail -eq 1 ]; then
  if [ $unknown_runs -gt 0 ]; then
    echo "reset_sim: failure expected and seen"
    exit 0
  fi
  echo "reset_sim: failure expected, none on unknown outputs"
  exit 1
fi
[ $failed -eq 0 ]
