#!/bin/sh
# ============================================================================
# run.sh
# Channelizer unit testbench against the Python model
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=$ROOT/build/chan/tb
mkdir -p "$WORK"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# stimulus
python3 "$ROOT/tb/unit/channelizer/check_channelizer.py" stimulus --stimulus "$WORK/stimulus.txt" \
  || fail "stimulus generation failed"

# simulation
verilator --binary --timing -j 2 -Wno-fatal -O2 \
  -I"$ROOT/rtl/front" --top-module tb_channelizer -Mdir "$WORK/obj" \
  "$ROOT/rtl/pkg/hb_pkg.sv" "$ROOT/sim/ecp5/MULT18X18D.v" "$ROOT/rtl/front/channelizer_mult.sv" \
  "$ROOT/rtl/front/channelizer_dft.sv" "$ROOT/rtl/front/channelizer.sv" \
  "$ROOT/tb/unit/channelizer/tb_channelizer.sv" > "$WORK/verilator.log" 2>&1 \
  || { tail -20 "$WORK/verilator.log"; fail "verilator build failed"; }
rm -f "$WORK/capture.txt"
"$WORK/obj/Vtb_channelizer" +stimulus="$WORK/stimulus.txt" +capture="$WORK/capture.txt" \
  || fail "simulation failed"

# comparison
python3 "$ROOT/tb/unit/channelizer/check_channelizer.py" compare --stimulus "$WORK/stimulus.txt" \
  --capture "$WORK/capture.txt" --summary "$WORK/summary.json" "$@"
