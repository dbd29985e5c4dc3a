#!/bin/sh
# usage: run.sh [build folder]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit_align}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
verilator --binary --timing -j 3 -CFLAGS -O0 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_align -Mdir "$build" \
  "$here/tb_align.sv" \
  "$root/rtl/mrc_align.v" "$root/rtl/mrc_align_remote.v" "$root/rtl/mrc_align_tags.v" \
  "$root/rtl/mrc_clock_gate.v" -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  "$root/rtl/mrc_sram_2p256x32.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/Vtb_align" "$@"
