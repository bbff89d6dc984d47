#!/bin/sh
# Builds and runs the counter testbench on the kit's cell models.
# RTL_DIR and BUILD_DIR point it at another copy of the RTL, for a run against a mutated design.
set -e

cd "$(dirname "$0")/../.."
: "${PERIOD_NS:?PERIOD_NS must give the core_clk period in ns}"

rtl_dir=${RTL_DIR:-rtl}
build_dir=${BUILD_DIR:-build/rtl_counters}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build_dir"
verilator --binary --timing --no-sched-zero-delay -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL \
  --top-module pcl_counters_tb --Mdir "$build_dir" -o pcl_counters_tb \
  tests/unit/pcl_counters_tb.sv "$rtl_dir/pcl_axi_slave.sv" "$rtl_dir/pcl_regs.sv" "$rtl_dir/pcl_well_seq.sv" \
  "$rtl_dir/pcl_test_ctrl.sv" "$rtl_dir/pcl_reset_sync.sv" "$rtl_dir/pcl_clock_gate.sv" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  > "$build_dir/build.log" 2>&1 || { cat "$build_dir/build.log"; exit 1; }
"$build_dir/pcl_counters_tb" +period_ns="$PERIOD_NS" > "$build_dir/run.log" 2>&1 || true
cat "$build_dir/run.log"

grep -q "^pcl_counters_tb: .* 0 failed$" "$build_dir/run.log"
