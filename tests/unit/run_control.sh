#!/bin/sh
# Builds and runs the control unit testbenches on the kit's macro and cell models.
set -e

cd "$(dirname "$0")/../.."
: "${PERIOD_NS:?PERIOD_NS must give the core_clk period in ns}"

build_dir=build/rtl_control
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

control="rtl/pcl_axi_slave.sv rtl/pcl_regs.sv rtl/pcl_mbist.sv rtl/pcl_mbist_collar.sv
  rtl/pcl_test_ctrl.sv rtl/pcl_reset_sync.sv rtl/pcl_clock_gate.sv
  rtl/pcl_sram_sp_512x64.sv rtl/pcl_sram_sp_512x32.sv rtl/pcl_sram_tp_512x32.sv"
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

lint() {
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL \
    tests/unit/control_waivers.vlt --top-module "$1" $control $libraries
}

build() {
  top=$1
  shift
  mkdir -p "$build_dir/$top"
  verilator --binary --timing --no-sched-zero-delay --assert -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL "$@" \
    --top-module "$top" --Mdir "$build_dir/$top" -o "$top" \
    tests/unit/"$top".sv $control $models \
    > "$build_dir/$top/build.log" 2>&1 || { cat "$build_dir/$top/build.log"; exit 1; }
}

libraries=""
for model in $models; do
  libraries="$libraries -v $model"
done

status=0
for top in pcl_axi_slave pcl_regs pcl_mbist pcl_test_ctrl pcl_sram_sp_512x64 pcl_sram_sp_512x32 pcl_sram_tp_512x32; do
  lint "$top" || status=1
done

for top in pcl_regs_tb pcl_mbist_tb; do
  build "$top"
  "$build_dir/$top/$top" +period_ns="$PERIOD_NS" | tee "$build_dir/$top/run.log"
  grep -q " 0 failed" "$build_dir/$top/run.log" || status=1
done

# the wrappers' datasheet assertion must catch an access next to a BIST_EN change
"$build_dir/pcl_mbist_tb/pcl_mbist_tb" +period_ns="$PERIOD_NS" +violate > "$build_dir/pcl_mbist_tb/violate.log" 2>&1 || true
if grep -q "Assertion failed" "$build_dir/pcl_mbist_tb/violate.log"; then
  echo "pcl_mbist_tb +violate: assertion fired as intended"
else
  echo "pcl_mbist_tb +violate: assertion did not fire"
  status=1
fi

exit $status
