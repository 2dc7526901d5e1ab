#!/usr/bin/env bash
# Full sign-off from a clean checkout
set -uo pipefail

jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "=== signoff: $name"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "=== signoff: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== signoff: $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# Build the slice to its views
step slice-route make --no-print-directory slice-final
step slice-build make --no-print-directory slice-views slice-figures

# Sign the slice off while the block is built on its views, which is all that the block flow reads
mkdir -p build/signoff
signoff run signoff/aqm_slice.toml -j "${SLICE_SIGNOFF_JOBS:-6}" --out build/signoff/aqm_slice > build/signoff/aqm_slice.log 2>&1 &
slice_signoff=$!
slice_start=$(date +%s)
step top-build make --no-print-directory top-final top-final-image top-eco top-eco2 top-eco3
echo "=== signoff: waiting for the slice sign-off"
if wait "$slice_signoff"; then slice_status=0; else slice_status=1; fi
tail -n 3 build/signoff/aqm_slice.log
step slice-signoff test "$slice_status" -eq 0
echo "=== signoff: slice sign-off took $(( $(date +%s) - slice_start )) s"

# Sign the block off
step top-signoff signoff run signoff/aqm_top.toml -j "$jobs" --out build/signoff/aqm_top

# Own checks of both levels, each with its bad input
for target in slice-check slice-check-bad top-check \
    fourstate fourstate-bad fourstate-netlist scan-slice scan-slice-bad scan-slice-stray-bad scan-slice-taken scan-top spare-map spare-map-bad spare-map-taken-bad upf-check upf-check-place upf-check-final upf-check-final-bad \
    layout-tm2 layout-tm2-bad layout-vddsw layout-vddsw-bad \
    flat-timing flat-timing-run-bad flat-reset-arcs-bad flat-reset-gate-bad clock-tree clock-tree-bad ir-sum ir-sum-bad; do
  step "$target" make --no-print-directory "$target"
done

# Formal proofs of the broadcast delivery, each with its bad input
step formal-delivery make --no-print-directory formal-delivery formal-delivery-bad

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff steps: $passed passed, $failed failed"
test "$failed" -eq 0
