#!/bin/sh
# Builds and runs the top-level smoke test on the kit's macro and cell models.
set -e

cd "$(dirname "$0")/../.."
: "${PERIOD_NS:?PERIOD_NS must give the core_clk period in ns}"

build_dir=build/rtl_datapath/smoke
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build_dir"
verilator --binary --timing --no-sched-zero-delay --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  +define+FUNCTIONAL \
  --top-module miyako_pcl_smoke_tb \
  --Mdir "$build_dir" -o miyako_pcl_smoke_tb \
  rtl/*.sv tests/unit/miyako_pcl_smoke_tb.sv \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$build_dir/build.log" 2>&1 || { cat "$build_dir/build.log"; exit 1; }

"$build_dir/miyako_pcl_smoke_tb" +period_ns="$PERIOD_NS" | tee "$build_dir/run.log"
grep -q ", 0 failed$" "$build_dir/run.log"
