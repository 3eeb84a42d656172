#!/usr/bin/env bash
# Usage: bench_misses.sh BENCH_DIR MISSES_FILE
set -euo pipefail
bench_dir=$1
misses=$2
[[ -f $misses ]] || { echo "bench_misses: FAILED: no $misses" >&2; exit 1; }
[[ -f $bench_dir/summary.txt ]] || { echo "bench_misses: FAILED: no $bench_dir/summary.txt" >&2; exit 1; }

# LISTED MISSES
declare -A listed seen
while IFS= read -r line; do
  [[ -z $line || $line == \#* ]] && continue
  run=${line%% *}
  message=${line#* }
  message=${message#"${message%%[! ]*}"}
  [[ -n $run && -n $message && $run != "$line" ]] || { echo "bench_misses: FAILED: unparsed line: $line" >&2; exit 1; }
  listed["$run|$message"]=1
done < "$misses"

# RUNS
status=0
runs=0
while read -r run result rest; do
  [[ $run == test=* ]] || continue
  runs=$((runs + 1))
  log=$bench_dir/$run.log
  [[ -f $log ]] || { echo "bench_misses: FAILED: no log for $run" >&2; exit 1; }
  if [[ $result == pass ]]; then
    continue
  fi
  [[ $result == FAIL ]] || { echo "bench_misses: FAILED: unparsed result line for $run" >&2; exit 1; }
  failures=0
  while IFS= read -r failure; do
    failures=$((failures + 1))
    text=${failure#BENCH FAIL cycle *: }
    match=""
    for key in "${!listed[@]}"; do
      if [[ ${key%%|*} == "$run" && $text == "${key#*|}"* ]]; then
        match=$key
      fi
    done
    if [[ -n $match ]]; then
      seen["$match"]=1
      echo "bench_misses: listed miss: $run: $text"
    else
      echo "bench_misses: FAILED: $run: $text"
      status=1
    fi
  done < <(grep '^BENCH FAIL cycle ' "$log")
  if (( failures == 0 )); then
    echo "bench_misses: FAILED: $run failed without a BENCH FAIL line"
    status=1
  fi
done < "$bench_dir/summary.txt"
(( runs == 12 )) || { echo "bench_misses: FAILED: $runs runs in the summary, 12 expected" >&2; exit 1; }

# A listed miss that no longer fails must leave the list.
for key in "${!listed[@]}"; do
  if [[ -z ${seen[$key]:-} ]]; then
    echo "bench_misses: FAILED: listed miss did not fail: ${key%%|*}: ${key#*|}"
    status=1
  fi
done
if (( status == 0 )); then
  echo "bench_misses: passed: every failure of the 12 runs is a listed miss"
fi
exit $status
