#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/front/unit}
rtl=${RTL:-$root/rtl}
seed=${SEED:-1}
lanes=${LANES:-2}
tests=${TESTS:-"r1 r2 r4 multipass split join commands rate random"}

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module front_tb -GRECORD_LANES="$lanes" -Mdir "$build/obj" -o front_tb \
  "$rtl/hse_pkg.sv" "$rtl/hse_clock_gate.sv" "$root/tb/asap7_cells.sv" "$root/tb/fakeregfile_128x64.sv" \
  "$rtl/hse_ingress.sv" "$rtl/hse_window.sv" "$rtl/hse_sram_2p.sv" "$rtl/hse_conn_table.sv" \
  "$rtl/hse_tracker.sv" "$rtl/hse_front.sv" \
  "$root/tb/unit/front_model.sv" "$root/tb/unit/front_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL build"
  exit 1
}

failed=0
for test in $tests; do
  if ! "$build/obj/front_tb" +test="$test" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$build/$test.log" 2>&1; then
    failed=1
  fi
  grep -E "^(PASS|FAIL|COVER|RATE)" "$build/$test.log" | head -5
  grep -qE "^PASS" "$build/$test.log" || failed=1
done
exit $failed
