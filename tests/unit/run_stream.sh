#!/usr/bin/env bash
# Stream unit testbenches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_stream}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

failed=0

# Build and run one testbench
run_bench() {
  local bench=$1
  shift
  local directory=$build/$bench
  rm -rf "$directory"
  mkdir -p "$directory"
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
  if ! timeout 60 "$directory/$bench" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$directory.run.log"; then
    failed=1
    return
  fi
  if ! grep -q "^PASS" "$directory.run.log"; then
    failed=1
  fi
}

macro="$rtl/hre_sync.sv $rtl/hre_reset_sync.sv $rtl/hre_clock_gate.sv $rtl/hre_sram_128x64.sv $rtl/macros/fakeregfile_128x64.v $root/tests/unit/ICGx1_ASAP7_75t_R.sv"

run_bench stream_link_port_tb "$rtl/hre_link_port.sv"
run_bench stream_send_fifo_tb $macro "$rtl/hre_reset_bridge.sv" "$rtl/hre_send_fifo.sv"
run_bench stream_gather_tb "$rtl/hre_gather.sv"
run_bench stream_intake_tb "$rtl/hre_intake.sv"

if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
