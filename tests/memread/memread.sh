#!/bin/bash
# ----------------------------------------------------------------------
# memread.sh   Bench runs with the memory read check bound
# ----------------------------------------------------------------------

# memread.sh DIR NAME RUN...
# DIR/NAME.f lists the sources. MEMREAD_SIM is the simulator command up to
# its file list, MEMREAD_MEMORIES gives the memories that each run must
# report, as WRAPPER=COUNT, and MEMREAD_TIMEOUT bounds each run in seconds.

dir=$1
name=$2
shift 2

if [ -z "$MEMREAD_SIM" ] || [ -z "$MEMREAD_MEMORIES" ] || [ -z "$MEMREAD_TIMEOUT" ] \
   || [ ! -s "$dir/$name.f" ] || [ $# -eq 0 ]; then
  echo "MEMORY READ FAIL: no simulator command, memory list, time limit, file list $dir/$name.f or run"
  exit 1
fi

expected=0
for entry in $MEMREAD_MEMORIES; do
  expected=$((expected + ${entry#*=}))
done

reports=$dir/${name}_reads.txt
: > "$reports"
unfinished=""
unbound=""
failed=""

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# A run counts only if it reaches the bench's verdict and its end, where
# every bound memory prints its line. The simulator's exit status is not
# the bench's verdict, which is read from the log.
for run in "$@"; do
  log=$dir/${name}_$run.log
  start=$(date +%s.%N)
  ( cd "$dir" && timeout "$MEMREAD_TIMEOUT" $MEMREAD_SIM -f "$name.f" +test=$run ) > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')

  grep '^memory read:' "$log" | sed "s/^/$run /" >> "$reports"
  bench=""
  if grep -q '^BENCH FAIL' "$log"; then
    bench="BENCH FAIL"
  elif grep -q '^BENCH PASS' "$log"; then
    bench="BENCH PASS"
  fi
  bound=$(grep -c '^memory read:' "$log")
  reads=$(awk '/^memory read:/ { total += $5 } END { print total + 0 }' "$log")

  missing=""
  for entry in $MEMREAD_MEMORIES; do
    count=$(awk -v kind="${entry%%=*}" '/^memory read:/ && $3 == kind' "$log" | wc -l)
    [ "$count" -eq "${entry#*=}" ] || missing="$missing ${entry%%=*}:$count"
  done

  if [ $status -ne 0 ] || [ -z "$bench" ] || [ "$bound" -eq 0 ]; then
    unfinished="$unfinished $run"
    printf "memread %s %-10s did not finish: exit %d, %s, %d memories reported, %.1f s (%s)\n" \
      "$name" "$run" $status "${bench:-no bench verdict}" "$bound" "$seconds" "$log"
    tail -3 "$log" | sed 's/^/    /'
  elif [ -n "$missing" ]; then
    unbound="$unbound $run"
    printf "memread %s %-10s %d of %d memories bound, found%s\n" "$name" "$run" "$bound" $expected "$missing"
  else
    printf "memread %s %-10s %s, %d memories, %d reads, %.1f s\n" "$name" "$run" "$bench" "$bound" "$reads" "$seconds"
    if [ "$bench" != "BENCH PASS" ]; then
      failed="$failed $run"
      grep -m3 '^BENCH FAIL' "$log" | sed 's/^/    /'
    fi
  fi
done

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

# Every memory must have been read in at least one run.
unread=$(awk '{ reads[$5] += $6 } END { for (path in reads) if (reads[path] == 0) print path }' "$reports")

if [ -n "$unfinished" ]; then
  echo "MEMORY READ FAIL: did not finish in$unfinished"
  exit 1
elif [ -n "$unbound" ]; then
  echo "MEMORY READ FAIL: the memories bound in$unbound differ from $MEMREAD_MEMORIES"
  exit 1
elif [ -n "$failed" ]; then
  echo "MEMORY READ FAIL: the bench failed in$failed"
  exit 1
elif [ -n "$unread" ]; then
  echo "MEMORY READ FAIL: never read:" $unread
  exit 1
fi

echo "MEMORY READ PASS: $# runs, $expected memories read, bench passed with read data spoiled outside their cycle"
