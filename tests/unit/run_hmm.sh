#!/bin/sh
set -e

cd "$(dirname "$0")/../.."
: "${PERIOD_NS:?PERIOD_NS must give the core_clk period in ns}"

status=0
for states in 1 2 3; do
  build_dir=build/unit_hmm/k$states
  mkdir -p "$build_dir"
  verilator --binary --timing --no-sched-zero-delay -j 4 --timescale 1ns/1ps \
    -Wno-DECLFILENAME \
    --top-module pcl_hmm_tb -GSTATES_PER_DYE=$states \
    --Mdir "$build_dir" -o pcl_hmm_tb \
    rtl/pcl_hmm.sv tests/unit/pcl_clock_gate_model.sv tests/unit/pcl_hmm_tb.sv \
    > "$build_dir/build.log" 2>&1 || { cat "$build_dir/build.log"; exit 1; }
  "$build_dir/pcl_hmm_tb" +period_ns="$PERIOD_NS" | tee "$build_dir/run.log"
  if ! grep -q "BENCH PASS" "$build_dir/run.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
