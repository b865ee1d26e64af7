#!/usr/bin/env bash
# ============================================================================
# ci.sh -- landing checks, one line of verdict per step
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# Model and test cases
step model-self-test   python3 model/txs_model.py --self-test
step cases-unchanged   make --no-print-directory cases-check

# Function
step signoff-function  signoff run signoff/picabo_txs.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/signoff-function"
step apb-split         make --no-print-directory check-apb-split
step apb-split-5ns     make --no-print-directory check-apb-split-5ns

# Flow through placement
step synthesis         make --no-print-directory synth
step placement         make --no-print-directory place
step fixed-placement   make --no-print-directory check-fixed-placement
step placed-timing     make --no-print-directory placed-timing RC_DIR="$out/rc"
step equivalence       make --no-print-directory equiv
step signoff-early     signoff run signoff/picabo_txs.toml --early build/pnr/placed.def -j 8 --out "$out/signoff-early"
step floorplan-check   make --no-print-directory check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
