#!/usr/bin/env bash
# Clock insertion, skew and leaf net length of both levels
#   run_clock_tree.sh [final|cts|place]
set -euo pipefail

cd "$(dirname "$0")/../.."
top_stage=${1:-final}
work=${CLOCK_WORK:-build/own_checks/clock_tree}
mkdir -p "$work"
rm -f "$work"/*.csv

# Pick the inputs, which the environment can point at copies
slice_db=${CLOCK_SLICE_DB:-build/aqm_slice/results/ihp-sg13g2/aqm_slice/eco2/6_final.odb}
slice_views=${CLOCK_SLICE_VIEWS:-build/aqm_slice/views}
top_results=build/aqm_top/results/ihp-sg13g2/aqm_top/base
table=$work/clock_tree.csv
leaf_table=$work/clock_leaf_nets.csv
start=$SECONDS

# Find the parasitics of a database at one corner, sign-off's own extraction first.
# A named run (CLOCK_SLICE_RUN, CLOCK_TOP_RUN) must have read exactly this database.
pick_spef() {
  local database=$1 corner=$2 named=$3 run
  if [[ -n $named ]]; then
    if ! tests/timing/signoff_parasitics.py "$database" "$corner" --run "$named" > /dev/null; then
      echo "clock: $named cannot stand for $database at $corner" >&2
      return 1
    fi
    echo "$named/parasitics/$corner.spef"
  elif run=$(tests/timing/signoff_parasitics.py "$database" "$corner"); then
    echo "$run/parasitics/$corner.spef"
  else
    echo "clock: no sign-off run read $database, so the flow's single-corner SPEF stands in at $corner" >&2
    echo "${database%.odb}.spef"
  fi
}

# Select the top database
case $top_stage in
  final) top_db=${top_results%/base}/eco3/6_final.odb ;;
  cts)   top_db=$top_results/4_cts.odb ;;
  place) top_db=$top_results/3_place.odb ;;
  *)     echo "clock: unknown top stage $top_stage"; exit 1 ;;
esac
top_db=${CLOCK_TOP_DB:-$top_db}
if [[ $top_stage != final ]]; then
  echo "clock: the top is taken from $top_db with wires estimated from placement, so its figures are not sign-off figures"
fi

# Measure each level at each corner
failed=()
for level in aqm_slice aqm_top; do
  database=$([[ $level == aqm_slice ]] && echo "$slice_db" || echo "$top_db")
  for corner in slow fast; do
    corner_name=$(case $corner in slow) echo slow_1p08V_125C ;; fast) echo fast_1p32V_m40C ;; esac)
    echo "clock: measuring $level at the $corner corner"
    if [[ ! -f $database ]]; then
      echo "clock: $database is missing"
      failed+=("$level/$corner")
      continue
    fi
    spef=
    if [[ $level == aqm_slice || $top_stage == final ]]; then
      named=$([[ $level == aqm_slice ]] && echo "${CLOCK_SLICE_RUN:-}" || echo "${CLOCK_TOP_RUN:-}")
      if ! spef=$(pick_spef "$database" "$corner_name" "$named"); then
        failed+=("$level/$corner")
        continue
      fi
    fi
    status=0
    CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_DB=$database CLOCK_SPEF=$spef \
      CLOCK_SLICE_VIEWS=$slice_views CLOCK_TABLE=$work/${level}_$corner.csv \
      openroad -no_init -threads 4 -exit tests/timing/clock_tree.tcl > "$work/${level}_$corner.log" 2>&1 || status=$?
    grep "^clock:" "$work/${level}_$corner.log" | grep -v "^clock: \(measuring\|PASS\)" || true
    if [[ $status -ne 0 ]]; then
      tail -3 "$work/${level}_$corner.log"
      failed+=("$level/$corner")
    fi
  done
done

# Measure the leaf nets of each level, which needs no parasitics
for level in aqm_slice aqm_top; do
  database=$([[ $level == aqm_slice ]] && echo "$slice_db" || echo "$top_db")
  stage=$([[ $level == aqm_slice ]] && echo final || echo "$top_stage")
  echo "clock: measuring the leaf nets of $level"
  status=0
  CLOCK_LEVEL=$level CLOCK_STAGE=$stage CLOCK_DB=$database CLOCK_SLICE_VIEWS=$slice_views \
    CLOCK_LEAVES=$work/${level}_leaf_nets.csv \
    openroad -no_init -threads 4 -exit tests/timing/clock_length.tcl > "$work/${level}_length.log" 2>&1 || status=$?
  grep "^clock:" "$work/${level}_length.log" | grep -v "^clock: PASS" || true
  if [[ $status -ne 0 ]]; then
    tail -3 "$work/${level}_length.log"
    failed+=("$level/length")
  fi
done

# Gather the table
echo "level,corner,clock,sinks,count,min_ns,max_ns,skew_ns,mean_ns" > "$table"
for level in aqm_slice aqm_top; do
  for corner in slow fast; do
    if [[ -f $work/${level}_$corner.csv ]]; then
      cat "$work/${level}_$corner.csv" >> "$table"
    fi
  done
done
echo "clock: table $table"
sed 's/,,/,-,/g; s/,$/,-/' "$table" | column -t -s,

# Gather the longest leaf nets
echo "level,net,clock,driver,sinks,loads,driver_to_load_um,routed_um" > "$leaf_table"
for level in aqm_slice aqm_top; do
  if [[ -f $work/${level}_leaf_nets.csv ]]; then
    tail -n +2 "$work/${level}_leaf_nets.csv" >> "$leaf_table"
  fi
done
echo "clock: longest leaf nets $leaf_table"
cut -d, -f1-3,5- "$leaf_table" | sed 's/,,/,-,/g; s/,$/,-/' | column -t -s,
echo "clock: $((SECONDS - start)) s"
if [[ ${#failed[@]} -gt 0 ]]; then
  echo "clock: failed for ${failed[*]}"
  echo "clock: FAIL"
  exit 1
fi
echo "clock: PASS"
