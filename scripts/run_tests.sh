#!/usr/bin/env bash
# CI test steps
set -uo pipefail

passed=0
failed=0
failures=()
open=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "=== test: $name"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "=== test: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== test: $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# run the floorplan check; a miss counts as open only when signoff/pending lists it as floorplan/LEVEL/ITEM
floorplan_check() {
  local level=$1 stage=$2 database=$3
  local log=build/floorplan_check_$level.log
  echo "=== test: floorplan-check-$level"
  mkdir -p build
  if CHECK_STAGE=$stage CHECK_LEVEL=$level CHECK_DB=$database \
      openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl > "$log" 2>&1; then
    cat "$log"
    passed=$((passed + 1))
    echo "=== test: floorplan-check-$level passed"
    return
  fi
  cat "$log"
  local unlisted=0
  if ! grep -q "^FLOORPLAN CHECK FAILED" "$log"; then
    unlisted=1
  fi
  while read -r item; do
    if grep -q "^floorplan/$level/$item " signoff/pending 2>/dev/null; then
      echo "open: floorplan/$level/$item is listed in signoff/pending"
    else
      echo "miss not listed in signoff/pending: floorplan/$level/$item"
      unlisted=1
    fi
  done < <(awk '$1 == "MISS" {print $2}' "$log")
  if [ $unlisted -eq 0 ]; then
    open+=("floorplan-check-$level")
    echo "=== test: floorplan-check-$level open"
  else
    failed=$((failed + 1))
    failures+=("floorplan-check-$level")
    echo "=== test: floorplan-check-$level FAILED"
  fi
}

step slice-function signoff run signoff/aqm_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_slice
step top-function signoff run signoff/aqm_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top
step slice-global-placement make --no-print-directory slice-gpl-db
floorplan_check aqm_slice global build/aqm_slice/results/ihp-sg13g2/aqm_slice/base/3_3_place_gp.odb
step floorplan-check-rejects-bad-input make --no-print-directory slice-check-bad-gpl
step slice-early-signoff make --no-print-directory slice-early-gpl
step top-early-signoff make --no-print-directory top-early

if [ ${#open[@]} -gt 0 ]; then
  echo "open steps, every miss listed in signoff/pending: ${open[*]}"
fi
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "tests: $passed passed, $failed failed"
test "$failed" -eq 0
