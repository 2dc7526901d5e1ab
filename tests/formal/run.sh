#!/usr/bin/env bash
# Formal proofs of the broadcast delivery before updates
#   run.sh delivery|sweep RTL_DIR WORK_DIR [--expect-fail]
# With --expect-fail the script passes only on a counterexample.
# FORMAL_ACK_LIMIT, FORMAL_STUB_SWEEP, FORMAL_MODE, FORMAL_ENGINES and
# FORMAL_DEPTH change the stub and the proof for a trial run.
set -euo pipefail

check=${1:?check: delivery or sweep}
rtl=${2:?RTL folder}
work=${3:?work folder}
expect=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
start=$SECONDS

if [[ ! -d $rtl ]]; then
  echo "formal: $rtl is missing"
  echo "formal: FAIL"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Shorten the stub's sweep. Its slice_ready may rise at any edge from
# this one on, so a pass also holds for the real 512-cycle sweep.
stub_sweep=${FORMAL_STUB_SWEEP:-64}

# Acknowledge within 2 cycles, as the sweep check proves for the slice
# registers. With the 8 cycles that the bus allows, a broadcast write
# every 9 cycles can keep a register from the slice.
ack_limit=${FORMAL_ACK_LIMIT:-2}

# List the sources of the check
case $check in
  delivery)
    top=delivery_harness
    rtl_files=(aqm_pkg aqm_apb aqm_regs aqm_timebase aqm_update_seq aqm_reset_sync aqm_reset_edge_sync aqm_sync aqm_stream_pipe
               aqm_counters aqm_iso_clamp aqm_clock_gate aqm_top)
    own_files=(cell_models aqm_slice_stub delivery_helpers handshake_helpers delivery_harness)
    defines="-DFORMAL -DSTUB_ACK_LIMIT=$ack_limit -DSTUB_SWEEP_CYCLES=$stub_sweep"
    engines=${FORMAL_ENGINES:-"smtbmc yices"}
    depth=${FORMAL_DEPTH:-70}
    ;;
  sweep)
    top=sweep_harness
    rtl_files=(aqm_pkg aqm_slice_cfg)
    own_files=(sweep_harness)
    defines="-DFORMAL"
    engines=${FORMAL_ENGINES:-"abc pdr"}
    depth=${FORMAL_DEPTH:-4}
    ;;
  *)
    echo "formal: unknown check $check"
    exit 1
    ;;
esac

# Write the SBY file
sby_file=$work/$check.sby
{
  echo "[options]"
  echo "mode ${FORMAL_MODE:-prove}"
  echo "depth $depth"
  echo
  echo "[engines]"
  echo "$engines"
  echo
  echo "[script]"
  echo "read_slang $defines --top $top $(printf '%s.sv ' "${rtl_files[@]}" "${own_files[@]}")"
  echo "prep -top $top"
  echo "setundef -anyseq"
  echo
  echo "[files]"
  printf "$rtl/%s.sv\n" "${rtl_files[@]}"
  printf "$here/%s.sv\n" "${own_files[@]}"
} > "$sby_file"

# Run the proof and show every tenth step
mode=${FORMAL_MODE:-prove}
if [[ $check == delivery ]]; then
  echo "formal: $check on $rtl ($mode, $engines, depth $depth, stub sweep $stub_sweep, acknowledge within $ack_limit cycles)"
else
  echo "formal: $check on $rtl ($mode, $engines, depth $depth)"
fi
status=0
sby -f "$sby_file" 2>&1 | tee "$work/$check.log" \
  | grep --line-buffered -E '(assertions|induction) in step [0-9]*0\.\.|Status|summary|DONE' \
  | sed -u 's/^SBY [0-9:]* \[[^]]*\] //' || status=$?
echo "formal: $check took $((SECONDS - start)) s"

# Judge the result
if grep -q 'DONE (PASS' "$work/$check.log"; then
  result=pass
elif grep -q 'DONE (FAIL' "$work/$check.log" && grep -q 'counterexample trace: \|counterexample trace \[basecase\]' "$work/$check.log"; then
  result=counterexample
else
  result=undecided
fi

if [[ $expect == --expect-fail ]]; then
  if [[ $result == counterexample ]]; then
    echo "formal: PASS, the bad input gives a counterexample"
    exit 0
  fi
  echo "formal: FAIL, the bad input gives $result and no counterexample"
  exit 1
fi
if [[ $result == pass && $mode == bmc ]]; then
  echo "formal: PASS, bounded to $depth steps"
  exit 0
fi
if [[ $result == pass ]]; then
  echo "formal: PASS"
  exit 0
fi
echo "formal: FAIL ($result, sby status $status)"
exit 1
