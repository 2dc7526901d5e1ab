#!/usr/bin/env bash
# Leaf net length check against a moved register
#   clock_tree_bad.sh [final|cts|place]
set -euo pipefail

cd "$(dirname "$0")/../.."
top_stage=${1:-final}
work=${CLOCK_BAD_WORK:-build/own_checks/clock_tree_bad}
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Select the top database, as the clock-tree check does
top_results=build/aqm_top/results/ihp-sg13g2/aqm_top/base
case $top_stage in
  final) top_db=${top_results%/base}/eco3/6_final.odb ;;
  cts)   top_db=$top_results/4_cts.odb ;;
  place) top_db=$top_results/3_place.odb ;;
  *)     echo "clock-tree-bad: unknown top stage $top_stage"; echo "clock-tree-bad: FAIL"; exit 1 ;;
esac
top_db=${CLOCK_TOP_DB:-$top_db}
if [[ ! -f $top_db ]]; then
  echo "clock-tree-bad: $top_db is missing"
  echo "clock-tree-bad: FAIL"
  exit 1
fi

# Move one register of a leaf net 600 um from its driver, on a copy
echo "clock-tree-bad: moving a register on a copy of $top_db"
if ! CLOCK_DB=$top_db CLOCK_MOVED_DB=$work/moved.odb CLOCK_MOVE_UM=600 \
    openroad -no_init -threads 4 -exit tests/timing/move_clock_sink.tcl > "$work/move.log" 2>&1; then
  tail -3 "$work/move.log"
  echo "clock-tree-bad: the register could not be moved"
  echo "clock-tree-bad: FAIL"
  exit 1
fi
grep "^move:" "$work/move.log"
net=$(sed -n 's/^move: net //p' "$work/move.log")

# Measure the copy, which must fail on that net
echo "clock-tree-bad: measuring the leaf nets of the copy"
status=0
CLOCK_LEVEL=aqm_top CLOCK_STAGE=$top_stage CLOCK_DB=$work/moved.odb CLOCK_SLICE_VIEWS=${CLOCK_SLICE_VIEWS:-build/aqm_slice/views} \
  CLOCK_LEAVES=$work/aqm_top_leaf_nets.csv \
  openroad -no_init -threads 4 -exit tests/timing/clock_length.tcl > "$work/length.log" 2>&1 || status=$?
grep "^clock:" "$work/length.log" || true
echo "clock-tree-bad: $((SECONDS - start)) s"
if [[ $status -eq 0 ]]; then
  echo "clock-tree-bad: the length check passed the moved register"
  echo "clock-tree-bad: FAIL"
  exit 1
fi
if [[ -z $net ]] || ! grep -F "clock: FAIL: $net runs " "$work/length.log" | grep -q "over 300 um$"; then
  echo "clock-tree-bad: the length check failed without naming $net over 300 um"
  echo "clock-tree-bad: FAIL"
  exit 1
fi
echo "clock-tree-bad: PASS, the length check rejected $net"
