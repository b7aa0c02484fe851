#!/bin/sh
# ============================================================================
# run.sh
# Build and run the record path rate runs
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${RATE_BUILD:-$root/build/rate}"
mkdir -p "$build"

# Build
rtl="$root/rtl/pkg/hb_pkg.sv $root/rtl/pkg/hb_regs_pkg.sv $(ls "$root"/rtl/shell/*.sv) $(ls "$root"/sim/ecp5/*.v)"
models="$root/tb/unit/shell_host/sdram_model.sv $root/tb/unit/shell_host/bridge_model.sv"

verilator --binary --timing -O3 --x-assign fast --x-initial fast -j "${JOBS:-4}" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
  --top-module tb_rate -Mdir "$build/obj" ${RATE_VFLAGS:-} \
  $rtl $models "$root/tb/rate/tb_rate.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "build of tb_rate failed"; exit 1; }

# Runs side by side, each to its own log
run() {
  name=$1; shift
  start=$(date +%s)
  "$build/obj/Vtb_rate" "$@" > "$build/$name.log" 2>&1 || true
  echo "wall time $(( $(date +%s) - start )) s" >> "$build/$name.log"
}

run short ${RATE_SHORT:-+load_ms=1000} &
short=$!
if [ -z "${RATE_ONLY_SHORT:-}" ]; then
  run stall ${RATE_STALL:-+stall_ms=2600} &
  stall=$!
  wait $stall
fi
wait $short

# Verdict: a clean summary and every figure, in each log
status=0
for name in short stall; do
  log="$build/$name.log"
  [ "$name" = stall ] && [ -n "${RATE_ONLY_SHORT:-}" ] && continue
  echo "== $name run"
  grep -E "^(FIGURE|FAIL|PASS)|lost|expected|RING_DROP|sdram_model:|bridge_model:|wall time" "$log" || true
  figures="offered rate|packet and L2CAP rate|CONN_STATS records|CONN_STATS rate|ring write rate|host read rate|ring peak fill"
  [ "$name" = stall ] && figures="$figures|host stall|peak fill in stall|catch-up time"
  missing=$(echo "$figures" | tr '|' '\n' | while read -r figure; do
    grep -q "^FIGURE $figure " "$log" || echo "$figure"
  done)
  if [ -n "$missing" ]; then
    echo "$name: missing figures: $(echo "$missing" | paste -sd, -)"
    status=1
  fi
  if ! grep -qE "^[1-9][0-9]* passed, 0 failed$" "$log"; then
    echo "$name: $(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || echo 'no summary')"
    status=1
  fi
done
[ $status -eq 0 ] && echo "rate runs passed" || echo "rate runs FAILED"
exit $status
