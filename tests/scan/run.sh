#!/usr/bin/env bash
# Scan shift simulation of the final netlists in Icarus
#   run.sh slice|top [--break|--stray|--taken]
# TOP_STAGE=cts or place takes that stage of the top instead of the routed one.
# SCAN_SLICE_NETLIST, SCAN_TOP_NETLIST and SCAN_WORK point it at another set.
set -euo pipefail

cd "$(dirname "$0")/../.."
level=${1:?level: slice or top}
mode=${2:-}
top_stage=${TOP_STAGE:-final}
work=${SCAN_WORK:-build/own_checks/scan}/$level
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
slice_netlist=${SCAN_SLICE_NETLIST:-build/aqm_slice/results/ihp-sg13g2/aqm_slice/eco2/6_final.v}
top_results=build/aqm_top/results/ihp-sg13g2/aqm_top/base
start=$SECONDS

# Write the netlist of an unrouted top when asked for it
case $top_stage in
  final) top_netlist=${SCAN_TOP_NETLIST:-${top_results%/base}/eco3/6_final.v} ;;
  cts)   top_db=$top_results/4_cts.odb ;;
  place) top_db=$top_results/3_place.odb ;;
  *)     echo "scan: unknown top stage $top_stage"; exit 1 ;;
esac
if [[ $level == top && $top_stage != final ]]; then
  if [[ ! -f $top_db ]]; then
    echo "scan: $top_db is missing"
    echo "scan: FAIL"
    exit 1
  fi
  echo "scan: writing the top netlist of $top_db"
  top_netlist=$work/aqm_top_$top_stage.v
  printf 'read_db %s\nwrite_verilog %s\n' "$top_db" "$top_netlist" > "$work/write_top.tcl"
  openroad -no_init -threads 4 -exit "$work/write_top.tcl" > "$work/write_top.log" 2>&1
fi

# Select the level
case $level in
  slice) top=aqm_slice; chains=2; netlists=("$slice_netlist"); defines=() ;;
  top)   top=aqm_top; chains=11; netlists=("$top_netlist" "$slice_netlist"); defines=(-DSCAN_TOP) ;;
  *)     echo "scan: unknown level $level"; exit 1 ;;
esac
for netlist in "${netlists[@]}"; do
  if [[ ! -f $netlist ]]; then
    echo "scan: $netlist is missing, so the $level chains cannot be shifted"
    echo "scan: FAIL"
    exit 1
  fi
  echo "scan: netlist $netlist"
done

# Add a plain flop outside the chains for the failing run
if [[ $mode == --stray ]]; then
  sed "/^module $top\b/,/^endmodule/ s/^endmodule/  sg13g2_dfrbp_1 stray_flop (.CLK(1'b0), .D(1'b0), .RESET_B(1'b0));\nendmodule/" \
    "${netlists[0]}" > "$work/stray.v"
  echo "scan: stray_flop added to $top: $(grep -c 'stray_flop' "$work/stray.v") line"
  netlists[0]=$work/stray.v
fi

# Wire the first free spare flop of the slice into the logic, as an ECO takes one, for the run that must report it
if [[ $mode == --taken ]]; then
  spare=$(grep -oE -m1 "sg13g2_dfrbp_1 spare_[0-9]+_dfrbp \(\.RESET_B\(spare_[0-9]+_low_" "$slice_netlist" | cut -d' ' -f2 || true)
  if [[ -z $spare ]]; then
    echo "scan: no free spare flop in $slice_netlist"
    echo "scan: FAIL"
    exit 1
  fi
  sed "/ $spare (/,/;/ { s/\.CLK([^)]*)/.CLK(clk)/; s/\.RESET_B([^)]*)/.RESET_B(rst_n)/; s/\.D([^)]*)/.D(scan_en)/ }" \
    "$slice_netlist" > "$work/taken.v"
  echo "scan: $spare takes clk, rst_n and scan_en: $(grep -A3 " $spare (" "$work/taken.v" | tr -s ' \n' ' ')"
  slice_netlist=$work/taken.v
  netlists[-1]=$work/taken.v
fi

# Trace the chains
echo "scan: tracing the chains"
rm -f "$work/outside.txt"
if ! python3 tests/scan/trace_chains.py --top "$top" --chains "$chains" --include "$work/chains.svh" \
  --break-line "$work/break_line.txt" --outside "$work/outside.txt" "${netlists[@]}"; then
  echo "scan: FAIL"
  exit 1
fi
if [[ $mode == --stray ]]; then
  echo "scan: the chains passed with stray_flop in $top"
  exit 0
fi
if [[ $mode == --taken ]]; then
  if ! grep -q "/$spare\b" "$work/outside.txt"; then
    echo "scan: the trace did not list $spare outside the chains"
    echo "scan: FAIL"
    exit 1
  fi
  echo "scan: PASS, $spare is listed outside the chains"
  exit 0
fi

# Break one scan input in a copy of the netlist for the failing run
if [[ $mode == --break ]]; then
  line=$(cat "$work/break_line.txt")
  sed "${line}s/\.SCD([^)]*)/.SCD(1'b0)/" "${netlists[0]}" > "$work/broken.v"
  echo "scan: SCD at line $line tied to 0: $(sed -n "${line}p" "$work/broken.v")"
  netlists[0]=$work/broken.v
fi

# Give the flop outputs a delay in a run-time copy of the cell models.
# The kit's models have none, so a flop behind clock-tree buffers would sample its neighbour's new Q.
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' "$cells/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_qdelay.v"
echo "scan: $(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_qdelay.v") flop and latch models with a Q delay"

# Compile
echo "scan: compiling"
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -I "$work" -o "$work/aqm_scan_tb.vvp" -s aqm_scan_tb \
  tests/scan/aqm_scan_tb.sv "${netlists[@]}" \
  "$work/sg13g2_stdcell_qdelay.v" "$cells/verilog/sg13g2_udp.v" \
  "$srams/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  2>&1 | { grep -v "ifnone with an edge-sensitive path" || true; }

# Shift
echo "scan: shifting"
log=$work/scan${mode//-/_}.log
status=0
vvp -n "$work/aqm_scan_tb.vvp" | tee "$log" || status=$?
echo "scan: $((SECONDS - start)) s"
if [[ $status -ne 0 ]] || grep -q "ERROR" "$log" || ! grep -q "^SCAN PASS" "$log"; then
  echo "scan: FAIL"
  exit 1
fi

# Name the spare flops that an ECO took, which no chain reaches
if [[ -s $work/outside.txt ]]; then
  echo "scan: spare flops taken into the logic, outside the chains: $(paste -sd' ' "$work/outside.txt")"
fi
echo "scan: PASS"
