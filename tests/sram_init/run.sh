#!/bin/sh
# SRAM contents at power-up, on the final netlist
set -u
cd "$(dirname "$0")/../.."

netlist=${SRAM_INIT_NETLIST:-build/flow/final.v}
build=${SRAM_INIT_BUILD:-build/sram_init}
case_file=${SRAM_INIT_CASE:-}
sources=${SRAM_INIT_SOURCES:-.}
period_ns=${SRAM_INIT_PERIOD:-0.941}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=3
seed=1
run_seconds=1200

if [ -n "$case_file" ]; then
  build=$build/case
  fills=ones
  tests=config
else
  fills="ones random"
  tests="config workload"
fi
mkdir -p "$build"

# Simulate LVT and SLVT cells under their RVT names, since the kit models only RVT
[ -f "$netlist" ] || { echo "FAIL sram_init: no netlist $netlist"; exit 1; }
echo "reading $netlist, with the package, model and bench of $sources, at $period_ns ns"
sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$build/netlist.v"
cells=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/*.v | grep -v '/dff\.v$')

# Build the testbench on the netlist, the cell models and the SRAM models
echo "building the bench on the netlist in $build/obj"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module loggia_mdi_tb -j $jobs --Mdir "$build/obj" -o bench \
  $sources/rtl/mdi_pkg.sv $sources/model/mdi_model.sv $sources/tb/mdi_bench.sv $sources/tb/axil_master.sv \
  $sources/tb/mac_driver.sv $sources/tb/stash_sink.sv $sources/tb/loggia_mdi_tb.sv "$build/netlist.v" $cells \
  sim/fakeram_256x64.v sim/fakeram7_64x256.v tests/sram_init/sram_init_check.sv $case_file \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL sram_init: the bench did not build"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Run each test from each power-up fill, with flops from random values
failed=0
for fill in $fills; do
  for test in $tests; do
    log=$build/$test.$fill.log
    echo "running $test from $fill"
    start=$(date +%s)
    timeout $run_seconds "$build/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 \
      +test=$test +sram_fill=$fill +period_ns=$period_ns > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    # Judge the bench's verdict and the SRAM check's summary of every macro
    faults=""
    if [ $status -eq 124 ]; then
      faults="$faults, time-out after $run_seconds s"
    elif [ $status -ne 0 ]; then
      faults="$faults, exit status $status"
    fi
    [ "$(grep -c "filled with $fill\$" "$log")" -eq 11 ] || faults="$faults, not every SRAM was filled"
    grep -q '^BENCH PASS$' "$log" || faults="$faults, no BENCH PASS"
    grep -qE '^BENCH (FAIL|ERROR)|^%Error|Assertion failed' "$log" && faults="$faults, bench errors"
    grep -q '^FAIL sram_init' "$log" && faults="$faults, SRAM check failed"
    summary=$(awk '
      /^sram_init / {
        macros++
        if ($3 < 1) unreleased++
        if ($0 ~ /u_filter|u_arbiter/) { swept++; if ($5 < 1) unchecked++ }
        reads += $8
      }
      END { printf "%d %d %d %d %d", macros, swept, unreleased, unchecked, reads }' "$log")
    set -- $summary
    [ "$1" -eq 11 ] && [ "$2" -eq 9 ] || faults="$faults, SRAM check summary missing"
    [ "$3" -eq 0 ] || faults="$faults, core reset never released"
    [ "$4" -eq 0 ] || faults="$faults, a cleared SRAM was never checked"

    if [ -z "$faults" ]; then
      echo "PASS sram_init: $test from $fill ($seconds s), 9 sweeps checked, $5 SRAM reads"
    else
      echo "FAIL sram_init: $test from $fill ($seconds s)${faults#,}, see $log"
      grep -E '^(FAIL|BENCH ERROR)' "$log" | head -5
      failed=1
    fi
  done
done

# Require a faulty case to fail with every check that it lists
if [ -n "$case_file" ]; then
  if [ $failed -eq 0 ]; then
    echo "the faulty case passed"
    exit 1
  fi
  for check in $(sed -n 's/^\/\/ expect //p' "$case_file"); do
    grep -q "^FAIL $check:" "$build"/*.log || { echo "fault not found: $check"; exit 1; }
  done
  echo "every fault of $case_file was found"
  exit 0
fi
exit $failed
