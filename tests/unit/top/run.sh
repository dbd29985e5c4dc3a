#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${1:-$repo/build/unit_top}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
verilator --binary --timing -j 2 -O1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
  --assert -DFUNCTIONAL --top-module tb_units -Mdir "$build/obj" -o tb_units \
  "$repo/rtl/mrc_align_ctrl.v" "$repo/rtl/mrc_out_merge.v" "$repo/rtl/mrc_cfg.v" \
  "$repo/rtl/mrc_clock_gate.v" "$repo/tests/unit/lane/sg13g2_slgcp_1.v" \
  "$repo/rtl/mrc_combine.v" "$repo/rtl/mrc_sram_1p256x16.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$here/tb_align_ctrl.sv" "$here/tb_out_merge.sv" "$here/tb_cfg.sv" "$here/tb_combine.sv" \
  "$here/tb_units.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/obj/tb_units" +verilator+seed+1
