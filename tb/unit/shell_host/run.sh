#!/bin/sh
# ============================================================================
# run.sh
# Build and run the shell_host unit testbenches
# ============================================================================
#
# ./run.sh                 lint, then the testbench, ending in "N passed, N failed"
# ./run.sh --faults        every planted fault, each of which must fail more checks
#                          than the testbench without it
# ./run.sh --previous DIR  tb_shell_host on host_bridge.sv and shell_host.sv from
#                          DIR, a bridge without its own reset (as in fb7ffea),
#                          which must fail more checks than the current one

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/shell_host/sim"
mkdir -p "$build"

rtl="$root/rtl/pkg/hb_pkg.sv $root/rtl/pkg/hb_regs_pkg.sv
     $root/rtl/shell/cdc_sync.sv $root/rtl/shell/cdc_pulse.sv $root/rtl/shell/cdc_handshake.sv
     $root/rtl/shell/cdc_fifo.sv $root/rtl/shell/reset_sync.sv $root/rtl/shell/reset_control.sv
     $root/rtl/shell/record_builder.sv $root/rtl/shell/record_intake.sv
     $root/rtl/shell/record_merge.sv $root/rtl/shell/register_slice.sv $root/rtl/shell/sdram_ctrl.sv $root/rtl/shell/sdram_ring.sv
     $root/rtl/shell/host_bridge.sv $root/rtl/shell/regbus_bridge.sv $root/rtl/shell/regbus_master.sv
     $root/rtl/shell/io_output.sv $root/rtl/shell/io_input.sv $root/rtl/shell/io_bidir.sv
     $root/rtl/shell/shell_host.sv $root/sim/ecp5/ODDRX1F.v $root/sim/ecp5/OFS1P3DX.v
     $root/sim/ecp5/OFS1P3BX.v $root/sim/ecp5/IFS1P3DX.v $root/sim/ecp5/BB.v"
tb="$root/tb/unit/shell_host"

build_and_run() {
  name=$1; shift
  verilator --binary --timing -O2 -j "${JOBS:-2}" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module "$name" -Mdir "$build/$name$*" $* \
    $rtl "$tb/sdram_model.sv" "$tb/bridge_model.sv" "$tb/$name.sv" > "$build/$name$*.build.log" 2>&1 \
    || { echo "build of $name failed, see $build/$name$*.build.log"; return 1; }
  "$build/$name$*/V$name"
}

# Lint of the design itself, counted as one check
lint_failed=0
if verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ns/1ps --top-module shell_host $rtl \
     > "$build/lint.log" 2>&1; then
  echo "lint clean"
else
  cat "$build/lint.log"
  lint_failed=1
fi

# Failed checks of a bench without a fault. A bad input is caught only when
# more checks fail than here, because a known failure would catch them all.
failed_checks() {
  sed -n 's/^[0-9]* passed, \([0-9]*\) failed$/\1/p' | tail -1
}

if [ "${1:-}" = "--previous" ]; then
  previous=${2:-}
  if [ ! -f "$previous/host_bridge.sv" ] || [ ! -f "$previous/shell_host.sv" ]; then
    echo "--previous needs a folder holding host_bridge.sv and shell_host.sv"
    exit 1
  fi
  previous=$(cd "$previous" && pwd)
fi

if [ "${1:-}" = "--faults" ] || [ "${1:-}" = "--previous" ]; then
  base_shell=$(build_and_run tb_shell_host 2>&1 | failed_checks || true)
  base_cdc=$(build_and_run tb_cdc 2>&1 | failed_checks || true)
  if [ -z "$base_shell" ] || [ -z "$base_cdc" ]; then
    echo "no summary from the benches without a fault"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "without a fault: tb_shell_host $base_shell failed, tb_cdc $base_cdc failed"
fi

if [ "${1:-}" = "--faults" ]; then
  caught=0
  missed=0
  for fault in TRCD TRP TRAS TWR TRFC REFRESH CAPTURE CAS INIT WORD DROP_COUNT REGISTER BOUND OE RESET_PORT CTRL_RESET LINK_LATE CDC_DATA; do
    case $fault in
      CDC_DATA) log=$(build_and_run tb_cdc +define+FAULT_$fault 2>&1 || true); base=$base_cdc ;;
      *)        log=$(build_and_run tb_shell_host +define+FAULT_$fault 2>&1 || true); base=$base_shell ;;
    esac
    summary=$(echo "$log" | grep -E "^[0-9]+ passed, [0-9]+ failed" | tail -1)
    first=$(echo "$log" | grep -m1 -E "FAIL|sdram_model:|bridge_model:" || true)
    failures=$(echo "$summary" | sed -n 's/^[0-9]* passed, \([0-9]*\) failed/\1/p')
    if [ -n "$failures" ] && [ "$failures" -gt "$base" ]; then
      caught=$((caught + 1)); echo "FAULT_$fault caught: $first"
    else
      missed=$((missed + 1)); echo "FAULT_$fault NOT caught: ${summary:-no summary}"
    fi
  done
  echo "$caught passed, $missed failed"
  exit 0
fi

if [ "${1:-}" = "--previous" ]; then
  rtl=$(echo "$rtl" | sed "s|$root/rtl/shell/host_bridge.sv|$previous/host_bridge.sv|;
                           s|$root/rtl/shell/shell_host.sv|$previous/shell_host.sv|")
  build_and_run tb_shell_host +define+PREVIOUS_BRIDGE > "$build/previous.log" 2>&1 || true
  grep "FAIL" "$build/previous.log" || true
  failures=$(failed_checks < "$build/previous.log")
  if [ -n "$failures" ] && [ "$failures" -gt "$base_shell" ]; then
    echo "previous bridge caught: $failures checks failed, $base_shell on the current bridge"
    echo "1 passed, 0 failed"
  else
    echo "previous bridge NOT caught, see $build/previous.log"
    echo "0 passed, 1 failed"
  fi
  exit 0
fi

total_passed=$((1 - lint_failed))
total_failed=$lint_failed
for bench in tb_cdc tb_reset_edges tb_shell_host; do
  build_and_run $bench > "$build/$bench.log" 2>&1 || true
  grep -v "^- " "$build/$bench.log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/$bench.log" | tail -1 || true)
  if [ -n "$summary" ]; then
    total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
  else
    total_failed=$((total_failed + 1))
  fi
done
echo "$total_passed passed, $total_failed failed"
