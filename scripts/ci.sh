#!/bin/bash
# ----------------------------------------------------------------------
# ci.sh   Landing checks of the block, one line per step
# ----------------------------------------------------------------------

cd "$(dirname "$0")/.."

flow_target=${CI_FLOW_TARGET:-gds}
passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    printf "PASS  %-22s %5d s\n" "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf "FAIL  %-22s %5d s   (build/ci/%s.log)\n" "$name" $((SECONDS - start)) "$name"
    tail -25 build/ci/$name.log | sed 's/^/      /'
  fi
}

# Function: lock, design, bench, coverage and mutants
step signoff-function signoff run signoff/ottawa_stk.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff/ci_function

# Flow at full size through detailed routing and the ECO round, which
# stop on overflow, router violations or negative slack not pending
step flow              make $flow_target
step floorplan-check   make check-floorplan
step floorplan-fails   make check-floorplan-fails

# Constraints of the routed design: unconstrained endpoints and
# constraints that match nothing; then macros, supplies and wires
step signoff-early     signoff run signoff/ottawa_stk.toml --early build/flow/final/final.def -j 8 \
  --out build/signoff/ci_early
step signoff-layout    signoff run signoff/ottawa_stk.toml --only placement,macros,grid,routing -j 8 \
  --out build/signoff/ci_layout
step equivalence       make equiv
step project-checks    make checks
step project-fails     make checks-fails

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
