#!/usr/bin/env bash
# Flat timing of the block
#   run_flat.sh [final|cts|place]
# FLAT_SLICE_DB, FLAT_TOP_DB, FLAT_SLICE_RUN, FLAT_TOP_RUN and FLAT_WORK point it at another set;
# FLAT_MODES, FLAT_CORNERS and FLAT_LIBS narrow it to some sessions.
set -euo pipefail

cd "$(dirname "$0")/../.."
top_stage=${1:-final}
work=${FLAT_WORK:-build/own_checks/flat_timing}
mkdir -p "$work"
slice_db=${FLAT_SLICE_DB:-build/aqm_slice/results/ihp-sg13g2/aqm_slice/eco2/6_final.odb}
slice_run=${FLAT_SLICE_RUN:-build/signoff/aqm_slice}
top_run=${FLAT_TOP_RUN:-build/signoff/aqm_top}
top_results=build/aqm_top/results/ihp-sg13g2/aqm_top/base
table=$work/flat_timing.csv
modes=${FLAT_MODES:-func func_sw_off shift}
corners=${FLAT_CORNERS:-slow fast}
libraries=${FLAT_LIBS:-platform kit}
start=$SECONDS

# Take the netlist and parasitics of one level at one corner from its named sign-off run.
# The run must have read exactly this database, because a base and an ECO sign-off can sit side by side.
pick() {
  local database=$1 corner=$2 run=$3
  if ! tests/timing/signoff_parasitics.py "$database" "$corner" --run "$run" > /dev/null; then
    echo "flat: $run cannot stand for $database at $corner" >&2
    return 1
  fi
  echo "$run/layout/final.v $run/parasitics/$corner.spef"
}

# Check the databases
case $top_stage in
  final) top_db=${FLAT_TOP_DB:-${top_results%/base}/eco3/6_final.odb} ;;
  cts)   top_db=$top_results/4_cts.odb ;;
  place) top_db=$top_results/3_place.odb ;;
  *)     echo "flat: unknown top stage $top_stage"; exit 1 ;;
esac
for database in "$slice_db" "$top_db"; do
  if [[ ! -f $database ]]; then
    echo "flat: $database is missing"
    echo "flat: FAIL"
    exit 1
  fi
done

# Write the netlist of an unrouted top, which has no parasitics
if [[ $top_stage != final ]]; then
  echo "flat: the top is taken from $top_db without parasitics, so its figures are not sign-off figures"
  printf 'read_db %s\nwrite_verilog %s\n' "$top_db" "$work/aqm_top_$top_stage.v" > "$work/write_top.tcl"
  openroad -no_init -threads 4 -exit "$work/write_top.tcl" > "$work/write_top.log" 2>&1
fi

# Find the inputs of both corners before any timing session
echo "flat: slice $slice_db from run $slice_run"
if [[ $top_stage == final ]]; then
  echo "flat: top $top_db from run $top_run"
fi
declare -A inputs
for corner in slow fast; do
  corner_name=$(case $corner in slow) echo slow_1p08V_125C ;; fast) echo fast_1p32V_m40C ;; esac)
  if ! inputs[slice_$corner]=$(pick "$slice_db" "$corner_name" "$slice_run"); then
    echo "flat: FAIL"
    exit 1
  fi
  if [[ $top_stage != final ]]; then
    inputs[top_$corner]="$work/aqm_top_$top_stage.v "
  elif ! inputs[top_$corner]=$(pick "$top_db" "$corner_name" "$top_run"); then
    echo "flat: FAIL"
    exit 1
  fi
done

# Time every mode at each corner with each cell library, one corner per session
rm -f "$work"/*.csv "$work"/*.rpt
failed=()
for corner in $corners; do
  read -r slice_netlist slice_spef <<< "${inputs[slice_$corner]}"
  read -r top_netlist top_spef <<< "${inputs[top_$corner]}"
  for cells in $libraries; do
    for mode in $modes; do
      run=${mode}_${corner}_$cells
      echo "flat: running $mode at the $corner corner with the $cells cell library"
      status=0
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CELLS=$cells FLAT_OUT=$work \
        FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
        FLAT_SLICE_NETLIST=$slice_netlist FLAT_SLICE_SPEF=$slice_spef \
        sta -no_init -no_splash -threads 4 -exit tests/timing/flat_sta.tcl > "$work/$run.log" 2>&1 || status=$?
      grep -E "^(flat:|Found .* drivers)" "$work/$run.log" | sed "s/^flat:/flat: $mode $corner $cells:/"
      if [[ $status -ne 0 || ! -f $work/$run.csv ]]; then
        failed+=("$mode/$corner/$cells")
      fi
    done
  done
done

# Gather the table
echo "mode,corner,cells,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns,boundary_setup_ns,boundary_hold_ns,reset_recovery_ns,reset_removal_ns,top_spef,slice_spef" > "$table"
for cells in platform kit; do
  for mode in func func_sw_off shift; do
    for corner in slow fast; do
      if [[ -f $work/${mode}_${corner}_$cells.csv ]]; then
        cat "$work/${mode}_${corner}_$cells.csv" >> "$table"
      fi
    done
  done
done
echo "flat: table $table"
cut -d, -f1-11 "$table" | column -t -s,
echo "flat: $((SECONDS - start)) s"
if [[ ${#failed[@]} -gt 0 ]]; then
  echo "flat: failed in ${failed[*]}"
  echo "flat: FAIL"
  exit 1
fi
echo "flat: PASS"
