#!/bin/bash
# Runs every landing check in turn and counts them; a step that cannot run fails.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# FUNCTION
# The slice is tested where it stands, by the top's testbench.
step function-top signoff run signoff/rcp_top.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-top-function"
step function-slice signoff run signoff/rcp_slice.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-slice-function"
step invariants make check-invariants

# SLICE THROUGH GLOBAL PLACEMENT
step flow-slice make ci-slice
step equivalence-slice make equiv-slice
step early-slice signoff run signoff/rcp_slice.toml --early build/rcp_slice/results/3_3_place_gp.def \
  --out "$out/signoff-slice-early"
step targets-slice env CHECK_STAGE=global CHECK_DEF=build/rcp_slice/results/3_3_place_gp.def \
  TARGETS=scripts/targets_rcp_slice.tcl openroad -exit -no_init scripts/check_targets.tcl

# TOP CONSTRAINTS
# The top's synthesis reads the slice's timing views, written here from its global placement.
step slice-views make slice-views TOP_SLICE_STAGE=3_3_place_gp
step synth-top make synth-top
step early-top signoff run signoff/rcp_top.toml --early build/rcp_top/synth/rcp_top.v --out "$out/signoff-top-early"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
