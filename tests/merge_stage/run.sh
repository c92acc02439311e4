#!/bin/sh
# run.sh SOURCE_DIR WORK_DIR: the merge stage of SOURCE_DIR against two slice models
set -eu

source_dir=$1
work=$2
here=$(dirname "$0")
mkdir -p "$work"

iverilog -g2012 -o "$work/merge_stage.vvp" "$source_dir/rtl/common/lro_pkg.sv" \
  "$source_dir/rtl/common/lro_clock_gate.sv" "$source_dir/rtl/top/lro_merge_stage.sv" \
  "$here/merge_stage_tb.sv" > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; exit 1; }

# seed, longest aggregate, stall north and south (%), pauses (per mille), ready (%)
# Backlogged runs with the output always ready are held to one beat per cycle
# and to a share difference of one longest aggregate.
status=0
while read -r seed length north south pauses ready; do
  log="$work/run_${seed}.log"
  vvp -n "$work/merge_stage.vvp" +seed="$seed" +max_length="$length" +stall="$north" +stall_south="$south" \
    +pause="$pauses" +ready="$ready" > "$log" 2>&1 || { echo "merge stage run $seed: simulator failed"; status=1; continue; }
  result=$(grep '^RESULT' "$log" || true)
  if [ -z "$result" ]; then
    echo "merge stage run $seed: no result line"; status=1; continue
  fi
  set -- $result
  rate=$3 difference=$5 errors=$7
  verdict=pass
  [ "$errors" -eq 0 ] || verdict=fail
  if [ "$north$south$pauses" = "000" ] && [ "$ready" -eq 100 ]; then
    awk -v rate="$rate" 'BEGIN { exit !(rate >= 0.99) }' || verdict=fail
    [ "$difference" -le "$length" ] || verdict=fail
  fi
  echo "merge stage run $seed: aggregates up to $length, stalls $north/$south, pauses $pauses, ready $ready:" \
    "rate $rate, difference $difference, errors $errors, $verdict"
  [ "$verdict" = pass ] || { grep -m 5 ERROR "$log" || true; status=1; }
done <<RUNS
1 1 0 0 0 100
2 2 0 0 0 100
3 4 0 0 0 100
4 8 0 0 0 100
5 16 0 0 0 100
6 16 0 0 0 70
7 4 20 0 0 100
8 16 0 40 0 90
9 4 0 0 5 100
10 16 10 10 3 80
11 2 50 50 0 30
12 1 0 0 20 50
13 8 30 0 10 60
14 16 0 0 0 40
RUNS
exit $status
