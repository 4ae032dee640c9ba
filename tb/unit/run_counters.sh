#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/counters}
rtl=${RTL_DIR:-$root/rtl}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

verilator --binary --timing -j 3 --timescale 1ps/1ps \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --top-module counters_tb -Mdir "$build/obj" -o counters_tb \
  "$rtl/hse_pkg.sv" \
  "$rtl/hse_clock_gate.sv" \
  "$rtl/hse_clock_mux.sv" \
  "$rtl/hse_sync.sv" \
  "$rtl/hse_reset_sync.sv" \
  "$rtl/hse_infra.sv" \
  "$rtl/hse_regs.sv" \
  "$rtl/hse_snapshot_cdc.sv" \
  "$rtl/hse_counters.sv" \
  "$root/tb/asap7_cells.sv" \
  "$root/tb/unit/counters_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

status=0
for seed in $seeds; do
  log="$build/seed_$seed.log"
  if "$build/obj/counters_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 \
    && grep -q "^PASS counters_tb" "$log"; then
    echo "seed $seed: $(grep -h "^boundary" "$log" | tr '\n' ' ')pass"
  else
    echo "seed $seed: FAIL, see $log"
    grep -m 10 "ERROR\|FAIL\|%Error" "$log" || tail -n 5 "$log"
    status=1
  fi
done
exit $status
