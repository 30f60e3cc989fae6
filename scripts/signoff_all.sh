#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : sign-off runs and own checks, with verdicts
# ============================================================================

# Every step runs even when an earlier one fails, and the summary at the end
# lists each verdict. The exit code is 0 only when every step passes.
set -u
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-8}
OUT=build/signoff_all
# The tile's delivered database (the Makefile's TILE_FINAL)
TILE=${TILE_FINAL:-9_final}
# The top's delivered database (the Makefile's TOP_FINAL)
TOP=${TOP_FINAL:-9_final}
mkdir -p "$OUT"
SUMMARY=$OUT/verdicts.txt
: > "$SUMMARY"

step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  echo "== $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -E '^(SIGNOFF [A-Z]+|PASS |FAIL )' "$log" | tail -1)
  if [ -z "$line" ]; then
    line="FAIL $name exit $status, no verdict line (see $log)"
  elif [ $status -ne 0 ] && ! grep -q '^SIGNOFF OPEN' <<< "$line"; then
    line="$line (exit $status)"
  fi
  printf '%-26s %s\n' "$name" "$line" | tee -a "$SUMMARY"
}

# Sign-off, tile first, since the top's levels check needs its run
step signoff_bfw_tile signoff run signoff/bfw_tile.toml -j "$JOBS" --out build/signoff/bfw_tile
step signoff_bfw_top  signoff run signoff/bfw_top.toml  -j "$JOBS" --out build/signoff/bfw_top

# Scan and four-state simulation on the routed netlists
step scan_shift_bfw_tile $PYTHON scripts/scan_shift.py bfw_tile
step scan_shift_bfw_top  $PYTHON scripts/scan_shift.py bfw_top
step four_state_bfw_tile $PYTHON scripts/four_state.py bfw_tile --netlist build/bfw_tile/$TILE.v
step four_state_bfw_top  $PYTHON scripts/four_state.py bfw_top --netlist build/bfw_top/$TOP.v \
  --netlist build/bfw_tile/$TILE.v

# Outline, channels, SLVT share and gated flops
step outline_bfw_tile    $PYTHON scripts/outline.py build/bfw_tile/3_scan.odb --routed build/bfw_tile/$TILE.def
step outline_bfw_top     $PYTHON scripts/outline.py build/bfw_top/$TOP.def --lef build/bfw_tile/bfw_tile.lef
step slvt_share_bfw_tile $PYTHON scripts/slvt_share.py build/bfw_tile/$TILE.def
step slvt_share_bfw_top  $PYTHON scripts/slvt_share.py build/bfw_top/$TOP.def --lef build/bfw_tile/bfw_tile.lef
step scan_ports_bfw_tile  $PYTHON scripts/scan_ports.py build/bfw_tile/$TILE.v
step scan_ports_bfw_top   $PYTHON scripts/scan_ports.py build/bfw_top/$TOP.v --lef build/bfw_tile/bfw_tile.lef
step gated_flops_bfw_tile $PYTHON scripts/gated_flops.py build/bfw_tile/$TILE.v
step gated_flops_bfw_top  $PYTHON scripts/gated_flops.py build/bfw_top/$TOP.v --lef build/bfw_tile/bfw_tile.lef

# Power, drop and flat timing
step power_ratio   $PYTHON scripts/power_ratio.py
step ir_drop_total $PYTHON scripts/ir_total.py
step flat_timing   $PYTHON scripts/flat_timing.py

echo
echo "Verdicts ($SUMMARY)"
cat "$SUMMARY"
if grep -qv -E '^\S+ +(SIGNOFF PASS|PASS )' "$SUMMARY"; then
  exit 1
fi
