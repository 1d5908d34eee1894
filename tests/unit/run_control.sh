#!/bin/bash
# Unit testbenches of the control units

set -u
cd "$(dirname "$0")/../.."
build=build/unit_control
mkdir -p $build
status=0

common="rtl/hre_pkg.sv rtl/hre_sync.sv rtl/hre_reset_sync.sv"
memory="rtl/hre_clock_gate.sv rtl/hre_sram_128x64.sv rtl/macros/fakeregfile_128x64.v tests/unit/control_icg_model.sv"

# Build and run one bench
run_bench() {
  name=$1
  shift
  echo "== $name: building"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module ${name}_tb \
       --Mdir $build/$name -o ${name}_sim "$@" tests/unit/${name}_tb.sv > $build/$name.build.log 2>&1; then
    echo "== $name: FAIL (build, see $build/$name.build.log)"
    status=1
    return
  fi
  echo "== $name: running"
  start=$(date +%s.%N)
  $build/$name/${name}_sim > $build/$name.log 2>&1
  end=$(date +%s.%N)
  grep -E "^  |^control_" $build/$name.log
  if grep -q "^control_.*: PASS" $build/$name.log && ! grep -q "FAIL" $build/$name.log; then
    printf "== %s: PASS (%.1f s)\n" $name $(echo "$end - $start" | bc)
  else
    echo "== $name: FAIL"
    status=1
  fi
}

run_bench control_regs $common rtl/hre_regs.sv
run_bench control_reset_bridge $common rtl/hre_reset_bridge.sv
run_bench control_child_buf $common $memory rtl/hre_child_buf.sv
run_bench control_combine $common rtl/hre_clock_gate.sv tests/unit/control_icg_model.sv rtl/hre_fp64_add.sv rtl/hre_combine.sv

if [ $status -eq 0 ]; then
  echo "run_control: PASS"
else
  echo "run_control: FAIL"
fi
exit $status
