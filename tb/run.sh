#!/usr/bin/env bash
# Build the Queenfish-HRE testbench and run its tests
set -u
cd "$(dirname "$0")/.."

# Run the named tests, or all twelve
all="workload ready ahb tree nonroot gather parity reset_core reset_link reset_fab special stop"
tests="${*:-$all}"
for test in $tests; do
  case " $all " in
    *" $test "*) ;;
    *) echo "unknown run $test, expected one of: $all"; exit 1 ;;
  esac
done

build=build/tb
mkdir -p "$build/logs"

# Take the RTL file list from design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

echo "building into $build/obj"
verilator --binary --timing --timescale 1ns/1ps --assert -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module hre_tb -Mdir "$build/obj" \
  rtl/macros/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v \
  $rtl tb/hre_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E "%Error|error:" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for test in $tests; do
  log="$build/logs/$test.log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/Vhre_tb" +test=$test +period_ns=1.25 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Judge the run as the sign-off tool does
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-11s %s %6.2f s  %s\n' "$test" "$verdict" "$seconds" "$(grep -c ' ERROR ' "$log") errors"
  grep '^FIGURE' "$log" | sed 's/^/            /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.2f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
