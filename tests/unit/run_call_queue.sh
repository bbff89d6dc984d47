#!/bin/sh
set -e

cd "$(dirname "$0")/../.."
: "${PERIOD_NS:?PERIOD_NS must give the core_clk period in ns}"

build_dir=build/unit_call_queue
mkdir -p "$build_dir"
verilator --binary --timing --no-sched-zero-delay -j 4 --timescale 1ns/1ps \
  -Wno-DECLFILENAME \
  --top-module pcl_call_queue_tb \
  --Mdir "$build_dir" -o pcl_call_queue_tb \
  rtl/pcl_call_queue.sv tests/unit/pcl_clock_gate_model.sv tests/unit/pcl_call_queue_tb.sv \
  > "$build_dir/build.log" 2>&1 || { cat "$build_dir/build.log"; exit 1; }
"$build_dir/pcl_call_queue_tb" +period_ns="$PERIOD_NS" +verilator+error+limit+1000 2>&1 | tee "$build_dir/run.log"

if grep -q "BENCH PASS" "$build_dir/run.log"; then
  exit 0
fi
exit 1
