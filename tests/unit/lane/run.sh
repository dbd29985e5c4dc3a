#!/bin/sh
# usage: run.sh [build folder]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/lane}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
mkdir -p "$build"

models="-DFUNCTIONAL $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
options="--binary --timing -j 1 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN"
part="$rtl/mrc_part.v $rtl/mrc_lane.v $rtl/mrc_wstore.v $rtl/mrc_part_cfg.v $rtl/mrc_clock_gate.v $rtl/mrc_sram_1p256x48.v"
align="$rtl/mrc_align.v $rtl/mrc_align_tags.v $rtl/mrc_align_remote.v $rtl/mrc_sram_2p256x32.v $rtl/mrc_align_ctrl.v $rtl/mrc_ref_bcast.v"
buffers="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

passed=0
failed=0

build() {
  name=$1
  shift
  verilator $options --Mdir "$build/$name" -o sim "$@" >"$build/$name.build.log" 2>&1
  echo $? >"$build/$name.build.status"
}

run() {
  name=$1
  if [ "$(cat "$build/$name.build.status")" -ne 0 ]; then
    echo "$name: build failed, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$build/$name/sim" >"$build/$name.log" 2>&1
  status=$?
  grep -e FAIL -e "passed," -e "^pwr at" "$build/$name.log"
  line=$(grep "passed," "$build/$name.log" | tail -1)
  if [ -z "$line" ]; then
    echo "$name: no result line"
    failed=$((failed + 1))
    return
  fi
  p=$(echo "$line" | sed 's/.*: \([0-9]*\) passed, \([0-9]*\) failed.*/\1/')
  f=$(echo "$line" | sed 's/.*: \([0-9]*\) passed, \([0-9]*\) failed.*/\2/')
  passed=$((passed + p))
  failed=$((failed + f))
  if [ "$status" -ne 0 ] && [ "$f" -eq 0 ]; then
    failed=$((failed + 1))
  fi
}

# the first three benches build side by side, one thread each
build wstore --top-module tb_wstore $models "$rtl/mrc_wstore.v" "$rtl/mrc_sram_1p256x48.v" "$rtl/mrc_clock_gate.v" \
  "$here/sg13g2_slgcp_1.v" "$here/tb_wstore.sv" &
build part2 --top-module tb_part -GLANES=2 $models $part "$here/sg13g2_slgcp_1.v" "$here/mrc_align_model.sv" "$here/tb_part.sv" &
build part1 --top-module tb_part -GLANES=1 $models $part "$here/sg13g2_slgcp_1.v" "$here/mrc_align_model.sv" "$here/tb_part.sv" &
wait

# the drop and lanes benches run the real alignment unit, read control and reference broadcast around the partition;
# the take-back benches time the weight store's passes against a read at the start of a hold
store="$rtl/mrc_wstore.v $rtl/mrc_clock_gate.v $rtl/mrc_sram_1p256x48.v $here/sg13g2_slgcp_1.v"
build drop1 --top-module tb_drop -GLANES=1 $models $buffers $part $align "$here/sg13g2_slgcp_1.v" "$here/tb_drop.sv" &
build lanes2 --top-module tb_lanes -GLANES=2 $models $buffers $part $align "$here/sg13g2_slgcp_1.v" "$here/tb_lanes.sv" &
build takeback1 --top-module tb_takeback -GLANES=1 $models $store "$here/tb_takeback.sv" &
build takeback2 --top-module tb_takeback -GLANES=2 $models $store "$here/tb_takeback.sv" &
wait

run wstore
run part2
run part1
run drop1
run takeback1
run takeback2
run lanes2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
