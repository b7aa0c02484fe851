#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the follower unit testbenches
# ============================================================================
# Usage: tb/unit/follower/run.sh [+bad=<check>]
# A testbench that does not build, crashes or prints no summary counts as one
# failure.

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)

# Each run builds in its own folder, because several checks can run this
# script at once. A run that passes removes its folder.
mkdir -p "$root/build/follower"
out=${FOLLOWER_TB_OUT:-$(mktemp -d "$root/build/follower/tb.XXXXXX")}
mkdir -p "$out"

sources=(
  "$root/rtl/pkg/hb_pkg.sv"
  "$root/rtl/pkg/hb_regs_pkg.sv"
  "$root/rtl/follower/follower_channel.sv"
  "$root/rtl/follower/follower_recover.sv"
  "$root/rtl/follower/follower.sv"
)

passed=0
failed=0

# A bench written as name:slots is built for that slot count
for entry in tb_follower_channel tb_follower tb_follower_recover \
             tb_follower_recover_all:48 tb_follower_recover_all:96; do
  bench=${entry%%:*}
  run=${entry/:/_}
  parameters=()
  [ "$entry" = "$bench" ] || parameters=("-GSLOTS=${entry#*:}")
  dir=$out/$run
  rm -rf "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$bench" "${parameters[@]}" -Mdir "$dir" -o "$bench" \
       "${sources[@]}" "$root/tb/unit/follower/$bench.sv" > "$out/$run.build.log" 2>&1; then
    echo "FAIL $run does not build (see $out/$run.build.log)"
    failed=$((failed + 1))
    continue
  fi
  log=$out/$run.log
  timeout 600 "$dir/$bench" "$@" > "$log" 2>&1
  grep -E '^(PASS|FAIL|  )' "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $run ended without a summary (see $log)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
[ -n "${FOLLOWER_TB_OUT:-}" ] || rm -rf "$out"
