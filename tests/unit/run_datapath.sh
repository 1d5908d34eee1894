#!/usr/bin/env bash
# Datapath unit testbenches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_datapath}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

failed=0

# Build and run one testbench
run_bench() {
  local bench=$1
  shift
  local directory=$build/$bench
  rm -rf "$directory"
  echo "== $bench: building"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1fs \
      -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique \
      --top-module "$bench" --Mdir "$directory" -o "$bench" \
      "$rtl/hre_pkg.sv" "$@" "$root/tests/unit/$bench.sv" \
      > "$directory.build.log" 2>&1; then
    echo "== $bench: build failed (see $directory.build.log)"
    tail -n 20 "$directory.build.log"
    failed=1
    return
  fi
  echo "== $bench: running"
  if ! "$directory/$bench" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$directory.run.log"; then
    failed=1
    return
  fi
  if ! grep -q "^PASS" "$directory.run.log"; then
    failed=1
  fi
}

run_bench hre_fp64_add_tb "$rtl/hre_fp64_add.sv"
run_bench hre_mul_tb "$rtl/hre_mul.sv"
run_bench hre_lane_acc_tb "$rtl/hre_fp64_add.sv" "$rtl/hre_clock_gate.sv" \
  "$rtl/hre_sram_128x64.sv" "$rtl/macros/fakeregfile_128x64.v" \
  "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" "$rtl/hre_lane_acc.sv"

if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
