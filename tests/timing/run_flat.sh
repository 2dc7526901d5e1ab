#!/usr/bin/env bash
# Flat timing of the block
#   run_flat.sh [final|cts|place]
set -euo pipefail

cd "$(dirname "$0")/../.."
top_stage=${1:-final}
work=build/own_checks/flat_timing
mkdir -p "$work"
rm -f "$work"/*.csv "$work"/*.rpt
slice_db=build/aqm_slice/results/ihp-sg13g2/aqm_slice/eco2/6_final.odb
top_results=build/aqm_top/results/ihp-sg13g2/aqm_top/base
table=$work/flat_timing.csv
start=$SECONDS

# Find the netlist and parasitics of one level at one corner.
# Sign-off's own extraction is taken where a sign-off run read exactly this database,
# else the flow's netlist and its single-corner SPEF.
pick() {
  local database=$1 corner=$2 run
  if run=$(tests/timing/signoff_parasitics.py "$database" "$corner"); then
    echo "$run/layout/final.v $run/parasitics/$corner.spef"
  else
    echo "flat: no sign-off run read $database, so the flow's single-corner SPEF stands in at $corner" >&2
    echo "${database%.odb}.v ${database%.odb}.spef"
  fi
}

# Check the databases
case $top_stage in
  final) top_db=${top_results%/base}/eco3/6_final.odb ;;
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

# Time every mode at each corner with each cell library, one corner per session
failed=()
for corner in slow fast; do
  corner_name=$(case $corner in slow) echo slow_1p08V_125C ;; fast) echo fast_1p32V_m40C ;; esac)
  read -r slice_netlist slice_spef < <(pick "$slice_db" "$corner_name")
  if [[ $top_stage != final ]]; then
    top_netlist=$work/aqm_top_$top_stage.v
    top_spef=
  else
    read -r top_netlist top_spef < <(pick "$top_db" "$corner_name")
  fi
  for cells in platform kit; do
    for mode in func func_sw_off shift; do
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
