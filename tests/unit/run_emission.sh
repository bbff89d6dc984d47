#!/bin/sh
# RTL_DIR and BUILD_DIR point the testbench at another copy of the RTL, for a run against a mutated design.
set -e

cd "$(dirname "$0")/../.."

if [ -z "${PERIOD_NS:-}" ]; then
  echo "PERIOD_NS must give the core_clk period in ns" >&2
  echo "BENCH FAIL"
  exit 1
fi

rtl_dir=${RTL_DIR:-rtl}
build_dir=${BUILD_DIR:-build/unit_emission}

mkdir -p "$build_dir"
rm -f "$build_dir/pcl_emission_tb" "$build_dir/run.log"
if ! verilator --binary --timing --no-sched-zero-delay -j 4 --timescale 1ns/1ps \
  -Wno-DECLFILENAME \
  --top-module pcl_emission_tb --Mdir "$build_dir" -o pcl_emission_tb \
  "$rtl_dir/pcl_emission.sv" tests/unit/pcl_clock_gate_model.sv tests/unit/pcl_emission_tb.sv \
  > "$build_dir/build.log" 2>&1; then
  cat "$build_dir/build.log"
  echo "BENCH FAIL"
  exit 1
fi

status=0
timeout 600 "$build_dir/pcl_emission_tb" +period_ns="$PERIOD_NS" > "$build_dir/run.log" 2>&1 || status=1
cat "$build_dir/run.log"

# the testbench's verdict counts only with a clean exit and no failure anywhere in the log
if ! grep -qx "BENCH PASS" "$build_dir/run.log" || grep -q "BENCH FAIL" "$build_dir/run.log"; then
  status=1
fi

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
