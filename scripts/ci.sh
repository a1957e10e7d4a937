#!/bin/bash
# ----------------------------------------------------------------------
# ci.sh   Landing checks of the block, one line per step
# ----------------------------------------------------------------------

cd "$(dirname "$0")/.."

flow_target=${CI_FLOW_TARGET:-gds}
mkdir -p build/ci
rm -f build/ci/*.status

# Thread budget
# At most three long steps run at once, and their thread counts are
# pinned so that together they ask for no more than 14 of the machine's
# 15 cores. The memory read check and the further bench runs, one
# simulator thread for under a minute, run beside them at the start.
# A loaded machine then slows the steps without pushing the sign-off
# tools past their time-outs. The early run takes as long with 4 jobs
# as with 6, but 1.6 times as long with 3, as its two audits then run in
# turn. The function group sets the total: alone on the machine with 4
# jobs its bench took 1,621 s and the whole run 2,098 s, so it takes 6
# jobs and the layout group 4.
export FLOW_THREADS=6
export EQUIV_THREADS=4
function_jobs=6
layout_jobs=4
early_jobs=4

# A step prints its line when it ends, with the end of its log if it
# failed. The lock keeps apart the lines of steps that end together.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=FAIL
  if "$@" > build/ci/$name.log 2>&1; then
    status=PASS
  fi
  echo $status > build/ci/$name.status
  {
    flock 9
    if [ $status = PASS ]; then
      printf "PASS  %-22s %5d s\n" "$name" $((SECONDS - start))
    else
      printf "FAIL  %-22s %5d s   (build/ci/%s.log)\n" "$name" $((SECONDS - start)) "$name"
      tail -25 build/ci/$name.log | sed 's/^/      /'
    fi
  } 9> build/ci/print.lock
}

not_run() {
  echo FAIL > build/ci/$1.status
  printf "FAIL  %-22s %5s     (not run: %s)\n" "$1" - "$2"
}

# ----------------------------------------------------------------------
# Function, beside the flow
# ----------------------------------------------------------------------

# Lock, design, bench, coverage and mutants read only the sources.
step signoff-function signoff run signoff/ottawa_stk.toml --only lock,design,bench,coverage,mutants \
  -j $function_jobs --out build/signoff/ci_function &

# The memory read cycle check and its failing case run the RTL bench
# on their own, short runs. The further runs of the bench, which sign-off
# takes into coverage and mutants alone, follow on the same thread.
( step memory-read make memread memread-fails
  step bench-extra make bench-extra bench-extra-fails ) &

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

# Full size through detailed routing and the repair round, which stop on
# overflow, router violations or negative slack not pending
step flow make $flow_target

# ----------------------------------------------------------------------
# Checks of the routed design
# ----------------------------------------------------------------------

layout_steps="signoff-layout signoff-early floorplan-check floorplan-fails equivalence project-checks project-fails"

if [ "$(cat build/ci/flow.status)" = PASS ]; then
  # Macros, supplies and wires
  step signoff-layout signoff run signoff/ottawa_stk.toml --only placement,macros,grid,routing \
    -j $layout_jobs --out build/signoff/ci_layout &

  # Constraints: unconstrained endpoints and constraints that match
  # nothing. The short steps then follow on the same threads, one after
  # another, because most of them rewrite the stage keys that two make
  # runs at once would race on.
  step signoff-early   signoff run signoff/ottawa_stk.toml --early build/flow/final/final.def \
    -j $early_jobs --out build/signoff/ci_early
  step floorplan-check make check-floorplan
  step floorplan-fails make check-floorplan-fails
  step equivalence     make equiv
  step project-checks  make checks
  step project-fails   make checks-fails
else
  for name in $layout_steps; do
    not_run $name "the flow failed"
  done
fi

wait

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

# A step that left no verdict, such as one that was killed, fails too.
passed=0
failed=0
for name in signoff-function memory-read bench-extra flow $layout_steps; do
  if [ "$(cat build/ci/$name.status 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed, $SECONDS s"
[ $failed -eq 0 ]
