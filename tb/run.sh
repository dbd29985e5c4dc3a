#!/bin/sh
# usage: [RUNS="workload skew remotes:straddle,late"] [TB_BUILD=build/h_tb] tb/run.sh [+verbose], from the repository root
# a run written NAME:CASE,... goes on with those cases, each after a reset
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-build/h_tb}
case $build in
  /*) ;;
  *) build=$root/$build ;;
esac
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period=${PERIOD_NS:-6.5104}
runs=${RUNS:-"workload capacity:alone carriers:empty skew:reenable credit:lastdrop backpressure:symbol0 remotes:straddle,late,rejoin tags:passed wide:rounding disabled:power,weightless config:reference,takeback reset:opener"}

mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module mrc_tb -Mdir "$build/obj" -o mrc_tb \
  tb/mrc_tb.sv rtl/*.v \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
extra="$*"
for run in $runs; do
  start=$(date +%s.%N)
  test=${run%%:*}
  then=
  case $run in
    *:*) then=+then=${run#*:} ;;
  esac
  "$build/obj/mrc_tb" +test=$test $then $extra +period_ns=$period > "$build/$test.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$build/$test.log" | tail -1)
  if grep -q 'BENCH FAIL' "$build/$test.log"; then
    last=$(grep -m1 'BENCH FAIL' "$build/$test.log")
  fi
  figures=$(grep '^FIGURE' "$build/$test.log" | tr '\n' ' ')
  printf '%-13s %6.1f s  %s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$last" "$figures"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/$test.log"; then
    status=1
  fi
done
exit $status
