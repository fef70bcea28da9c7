#!/bin/sh
# Build the testbench with Verilator and run every test
set -e
cd "$(dirname "$0")/.."

build=build/bench${BENCH_VARIANT:+/$BENCH_VARIANT}
mkdir -p "$build"

# compile
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
  --top-module loggia_mdi_tb -j 4 --Mdir "$build/obj" -o loggia_mdi_tb $VERILATOR_EXTRA \
  rtl/mdi_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/mdi_pkg.sv') \
  sim/kit_cells.v sim/fakeram_256x64.v sim/fakeram7_64x256.v \
  model/mdi_model.sv tb/mdi_bench.sv tb/axil_master.sv tb/mac_driver.sv tb/stash_sink.sv tb/loggia_mdi_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# run each test at the core_clk period, 0.941 ns for release 1.1 and 0.8 ns for the 1.25 GHz grade
period=${PERIOD_NS:-0.941}
echo "core_clk period $period ns"
passed=0
failed=0
total_start=$(date +%s.%N)
for test in ${BENCH_TESTS:-workload latency saturation arbitration filter rings errors config resets lanes drop_flag}; do
  start=$(date +%s.%N)
  "$build/obj/loggia_mdi_tb" +test=$test $RUN_EXTRA +period_ns=$period > "$build/$test.log" 2>&1 || true
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  verdict=$(grep -v -E '^(FIGURE |- (Verilator|S i m|.*: Verilog ))' "$build/$test.log" | grep -v '^ *$' | tail -1)
  grep '^FIGURE' "$build/$test.log" | sed "s/^/  $test: /" || true
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass $test (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $test (${seconds} s), see $build/$test.log"
  fi
done
total_end=$(date +%s.%N)
echo "$passed passed, $failed failed, $(echo "$total_end - $total_start" | bc) s of runs"
[ "$failed" -eq 0 ]
