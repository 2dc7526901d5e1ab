#!/usr/bin/env bash
# Clock insertion and skew of both levels
#   run_clock_tree.sh [final|cts|place]
set -euo pipefail

cd "$(dirname "$0")/../.."
top_stage=${1:-final}
work=build/own_checks/clock_tree
mkdir -p "$work"
rm -f "$work"/*.csv
slice_db=build/aqm_slice/results/ihp-sg13g2/aqm_slice/eco2/6_final.odb
top_results=build/aqm_top/results/ihp-sg13g2/aqm_top/base
table=$work/clock_tree.csv
start=$SECONDS

# Find the parasitics of a database at one corner, sign-off's own extraction first
pick_spef() {
  local database=$1 corner=$2 run
  if run=$(tests/timing/signoff_parasitics.py "$database" "$corner"); then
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
      spef=$(pick_spef "$database" "$corner_name")
    fi
    status=0
    CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_DB=$database CLOCK_SPEF=$spef \
      CLOCK_SLICE_VIEWS=build/aqm_slice/views CLOCK_TABLE=$work/${level}_$corner.csv \
      openroad -no_init -threads 4 -exit tests/timing/clock_tree.tcl > "$work/${level}_$corner.log" 2>&1 || status=$?
    grep "^clock:" "$work/${level}_$corner.log" | grep -v "^clock: \(measuring\|PASS\)" || true
    if [[ $status -ne 0 ]]; then
      tail -3 "$work/${level}_$corner.log"
      failed+=("$level/$corner")
    fi
  done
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
echo "clock: $((SECONDS - start)) s"
if [[ ${#failed[@]} -gt 0 ]]; then
  echo "clock: failed for ${failed[*]}"
  echo "clock: FAIL"
  exit 1
fi
echo "clock: PASS"
