#!/bin/sh
set -eu

seed=${1:-1}
lanes=${2:-2}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/back/sim_lanes$lanes

mkdir -p "$work"

verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal \
  --top-module back_tb -GRECORD_LANES="$lanes" \
  --Mdir "$work" -o back_tb \
  "$root/rtl/hse_pkg.sv" \
  "$root/rtl/hse_clock_gate.sv" \
  "$root/rtl/hse_extract.sv" \
  "$root/rtl/hse_extract_split.sv" \
  "$root/rtl/hse_payload.sv" \
  "$root/rtl/hse_stash_out.sv" \
  "$root/rtl/hse_stash_build.sv" \
  "$root/rtl/hse_back.sv" \
  "$root/tb/asap7_cells.sv" \
  "$root/tb/unit/back_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

"$work/back_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+error+limit+20
