#!/bin/sh
# ============================================================================
# run.sh
# Build and run the shell RF unit testbench
# ============================================================================
# Usage: run.sh              normal run, ends with "N passed, N failed"
#        run.sh inject       every planted fault must make at least one check fail

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/shell_rf/sim
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_shell_rf -Mdir "$build" -o tb_shell_rf \
  -I"$root/rtl/shell" \
  "$root/rtl/pkg/hb_pkg.sv" "$root/rtl/pkg/hb_regs_pkg.sv" \
  "$root"/sim/ecp5/*.v \
  "$root/rtl/shell/cdc_sync.sv" \
  "$root/rtl/shell/reset_sync.sv" "$root/rtl/shell/reset_control.sv" \
  "$root/rtl/shell/clock_gen.sv" "$root/rtl/shell/clock_monitor.sv" \
  "$root/rtl/shell/clock_status.sv" "$root/rtl/shell/gap_control.sv" \
  "$root/rtl/shell/gap_core.sv" "$root/rtl/shell/clock_loss.sv" "$root/rtl/shell/timestamp.sv" \
  "$root/rtl/shell/capture.sv" "$root/rtl/shell/deskew.sv" \
  "$root/rtl/shell/align_fifo.sv" "$root/rtl/shell/align.sv" \
  "$root/rtl/shell/adc_serial.sv" "$root/rtl/shell/shell.sv" \
  "$here/shell_host_bfm.sv" "$here/adc_model.sv" "$here/tb_shell_rf.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

if [ "$1" != "inject" ]; then
  "$build/tb_shell_rf" | grep -v '^- '
  exit 0
fi

# Planted faults
caught=0
missed=0
for fault in skip_deskew no_trim jump_b no_slip short_gap gap_shift wrong_domain spi_deaf \
             gate_early no_skew no_a no_b serial_swap no_adc_reset wrong_pattern phase_fault \
             off_aperture b_dead a_dead early_access sdram_stuck skew_moved slow_hold \
             no_run_on; do
  result=$("$build/tb_shell_rf" +inject=$fault | grep -v '^- ')
  failures=$(echo "$result" | sed -n 's/^.* passed, \([0-9]*\) failed$/\1/p' | tail -1)
  names=$(echo "$result" | sed -n 's/^FAIL \([^ ]*\).*/\1/p' | tr '\n' ' ')
  if [ -n "$failures" ] && [ "$failures" -gt 0 ]; then
    caught=$((caught + 1))
    echo "caught $fault: $names"
  else
    missed=$((missed + 1))
    echo "FAIL missed $fault"
  fi
done
echo "$caught passed, $missed failed"
