#!/usr/bin/env bash
# Four-state simulation of the block in Icarus
#   run.sh [--netlist] [plusargs]
# With --netlist, TOP_STAGE=cts or place takes that stage of the top instead of the routed one,
# and TOP_NETLIST and SLICE_NETLIST point it at other final netlists.
set -euo pipefail

cd "$(dirname "$0")/../.."
work=${FOURSTATE_WORK:-build/own_checks/fourstate}
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
start=$SECONDS

# Take the final netlists, or the RTL
if [[ ${1:-} == --netlist ]]; then
  shift
  defines=(-DNETLIST)
  cell_models=$work/sg13g2_stdcell_qdelay.v
  top_results=build/aqm_top/results/ihp-sg13g2/aqm_top/base
  top_stage=${TOP_STAGE:-final}
  case $top_stage in
    final) top_netlist=${TOP_NETLIST:-${top_results%/base}/eco3/6_final.v} ;;
    cts)   top_db=$top_results/4_cts.odb ;;
    place) top_db=$top_results/3_place.odb ;;
    *)     echo "fourstate: unknown top stage $top_stage"; exit 1 ;;
  esac

  # Write the netlist of an unrouted top
  if [[ $top_stage != final ]]; then
    if [[ ! -f $top_db ]]; then
      echo "fourstate: $top_db is missing"
      echo "fourstate: FAIL"
      exit 1
    fi
    echo "fourstate: writing the top netlist of $top_db"
    top_netlist=$work/aqm_top_$top_stage.v
    printf 'read_db %s\nwrite_verilog %s\n' "$top_db" "$top_netlist" > "$work/write_top.tcl"
    openroad -no_init -threads 4 -exit "$work/write_top.tcl" > "$work/write_top.log" 2>&1
  fi
  design=("$top_netlist" "${SLICE_NETLIST:-build/aqm_slice/results/ihp-sg13g2/aqm_slice/eco2/6_final.v}")
  for netlist in "${design[@]}"; do
    if [[ ! -f $netlist ]]; then
      echo "fourstate: $netlist is missing"
      echo "fourstate: FAIL"
      exit 1
    fi
    echo "fourstate: netlist $netlist"
  done

  # Give the flop outputs a delay in a run-time copy of the cell models.
  # The kit's models have none, so a flop behind clock-tree buffers would sample its neighbour's new Q.
  sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' "$cells/verilog/sg13g2_stdcell.v" > "$cell_models"
else
  defines=()
  cell_models=$cells/verilog/sg13g2_stdcell.v
  design=("$work/aqm_top_rtl.v")

  # Elaborate the RTL with Yosys, because Icarus cannot read its packed array parameters.
  # The hierarchy is kept so that the bench can force the slice outputs.
  echo "fourstate: elaborating the RTL"
  files=$(python3 -c "import json; print(' '.join(json.load(open('designs/aqm_top.json'))['files']))")
  yosys -q -l "$work/elaborate.log" -p "
    read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $srams/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $srams/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
    read_slang $files --top aqm_top --keep-hierarchy
    hierarchy -top aqm_top
    proc
    opt_clean
    bmuxmap
    demuxmap
    bwmuxmap
    write_verilog -noattr $work/aqm_top_rtl.v
  "
fi
plusargs=("$@")

# Regenerate the case from the reference model, so that a stale case fails
echo "fourstate: checking tests/cases/fourstate_groups against the model"
if ! python3 model/gen_fourstate_case.py --out "$work/case" > "$work/case.log" 2>&1; then
  cat "$work/case.log"
  echo "fourstate: FAIL"
  exit 1
fi
cat "$work/case.log"
for file in fourstate_groups.stim fourstate_groups.verdicts; do
  if ! cmp -s "$work/case/$file" "tests/cases/$file"; then
    echo "fourstate: tests/cases/$file differs from the model; run python3 model/gen_fourstate_case.py"
    echo "fourstate: FAIL"
    exit 1
  fi
done

# Compile with the kit's cell and SRAM models
# The kit's specify blocks raise one warning per edge path, which is filtered.
echo "fourstate: compiling"
image=$work/aqm_fourstate_tb${defines[*]:+_netlist}.vvp
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -o "$image" -s aqm_fourstate_tb \
  tests/fourstate/aqm_fourstate_tb.sv "${design[@]}" \
  "$cell_models" "$cells/verilog/sg13g2_udp.v" \
  "$srams/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  2>&1 | { grep -v "ifnone with an edge-sensitive path" || true; }

# Simulate
echo "fourstate: simulating ${defines[*]:-} ${plusargs[*]:-}"
log=$work/fourstate${defines[*]:+_netlist}${plusargs[*]:+_${plusargs[*]//[^a-z_]/}}.log
status=0
vvp -n "$image" "${plusargs[@]}" | tee "$log" || status=$?
echo "fourstate: $((SECONDS - start)) s"

# Count the RTL's own assertions too, which Icarus reports without stopping
if [[ $status -ne 0 ]] || grep -q "ERROR" "$log" || ! grep -q "^FOURSTATE PASS" "$log"; then
  echo "fourstate: FAIL"
  exit 1
fi
echo "fourstate: PASS"
