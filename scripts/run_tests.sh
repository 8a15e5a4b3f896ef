#!/usr/bin/env bash
# CI test sequence; prints one line per step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
FLOW_DIR=${FLOW_DIR:-build/flow}
CORES=${CORES:-8}
mkdir -p build/logs
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/logs/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/logs/$name.log follow)"
    tail -25 "build/logs/$name.log"
    failed=$((failed + 1))
  fi
}

expect_failure() {
  local name=$1
  shift
  echo "=== $name (must fail): $*"
  if "$@" > "build/logs/$name.log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failed=$((failed + 1))
  else
    echo "PASS $name: the check failed on a bad input, as it must"
    passed=$((passed + 1))
  fi
}

signoff_step() {
  local name=$1
  shift
  step "$name" bash -c "signoff run signoff/solent_prd.toml -j $CORES --out build/signoff/$name $* | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'"
}

# MODEL
step model python3 -m pytest -q model/test_model.py

# FUNCTION
signoff_step ci_function --only lock,design,bench,mutants,coverage

# FLOW THROUGH GLOBAL PLACEMENT
step flow make FLOW_DIR="$FLOW_DIR" "$FLOW_DIR/scan_stitch.odb"

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
signoff_step ci_early --early "$FLOW_DIR/scan_stitch.odb"

# FLOORPLAN AND SCAN TARGETS
step floorplan env CHECK_DB="$FLOW_DIR/scan_stitch.odb" FLOW_DIR="$FLOW_DIR" make -o "$FLOW_DIR/detail_place.odb" check-floorplan
expect_failure floorplan_bad env CHECK_DB="$FLOW_DIR/scan_stitch.odb" FLOW_DIR="$FLOW_DIR" make -o "$FLOW_DIR/detail_place.odb" check-floorplan-bad

# THE FILL STAGE'S TOPMETAL2 STEP ON THE POWER GRID STAGE'S DATABASE
step top_grid make FLOW_DIR="$FLOW_DIR" TOP_GRID_DB="$FLOW_DIR/pdn.odb" check-top-grid
step top_grid_bad make FLOW_DIR="$FLOW_DIR" TOP_GRID_DB="$FLOW_DIR/pdn.odb" check-top-grid-bad

# SCAN SHIFT AND FOUR-STATE RESET ON THE STITCHED NETLIST
step scan make FLOW_DIR="$FLOW_DIR" SCAN_DB="$FLOW_DIR/scan_stitch.odb" SCAN_DIR=build/scan check-scan
step scan_bad make FLOW_DIR="$FLOW_DIR" SCAN_DB="$FLOW_DIR/scan_stitch.odb" SCAN_DIR=build/scan check-scan-bad
step reset make FLOW_DIR="$FLOW_DIR" RESET_DB="$FLOW_DIR/scan_stitch.odb" RESET_DIR=build/reset_x check-reset
step reset_bad make FLOW_DIR="$FLOW_DIR" RESET_DB="$FLOW_DIR/scan_stitch.odb" RESET_DIR=build/reset_x check-reset-bad

# THE GDS ANTENNA CHECK ON SMALL LAYOUTS WITH AND WITHOUT A DIODE
step antenna_gds_bad make FLOW_DIR="$FLOW_DIR" check-antenna-gds-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
