#!/bin/bash
# ----------------------------------------------------------------------
# extra.sh   Further runs of the design's bench on the RTL
# ----------------------------------------------------------------------

# extra.sh DIR NAME RUN...
# DIR/NAME.f lists the sources. EXTRA_SIM is the simulator command up to
# its file list, and EXTRA_TIMEOUT bounds each run in seconds.

dir=$1
name=$2
shift 2

if [ -z "$EXTRA_SIM" ] || [ -z "$EXTRA_TIMEOUT" ] || [ ! -s "$dir/$name.f" ] || [ $# -eq 0 ]; then
  echo "EXTRA RUNS FAIL: no simulator command, time limit, file list $dir/$name.f or run"
  exit 1
fi

failed=""

# A run passes only if its log holds BENCH PASS and no BENCH FAIL, and the
# simulator ended within the limit.
for run in "$@"; do
  log=$dir/${name}_$run.log
  start=$(date +%s.%N)
  ( cd "$dir" && timeout "$EXTRA_TIMEOUT" $EXTRA_SIM -f "$name.f" +test=$run ) > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    printf "extra %s %-18s BENCH PASS, %.1f s\n" "$name" "$run" "$seconds"
  else
    failed="$failed $run"
    printf "extra %s %-18s failed: exit %d, %.1f s (%s)\n" "$name" "$run" $status "$seconds" "$log"
    { grep -m3 '^BENCH FAIL' "$log" || tail -3 "$log"; } | sed 's/^/    /'
  fi
done

if [ -n "$failed" ]; then
  echo "EXTRA RUNS FAIL:$failed"
  exit 1
fi
echo "EXTRA RUNS PASS ($# runs)"
