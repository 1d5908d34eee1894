#!/usr/bin/env bash
# Scan shift simulation
set -u
cd "$(dirname "$0")/.."

selftest=0
database=""
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    -*) echo "usage: scripts/check_scan_shift.sh [--selftest] DATABASE"; echo "FAIL"; exit 2 ;;
    *) database="$1" ;;
  esac
  shift
done

fail() {
  echo "FAIL: $*"
  exit 1
}

# Check the inputs and tools
[ -n "$database" ] || fail "give a stitched database (stitch.odb or a later stage)"
[ -f "$database" ] || fail "$database is missing"
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in tests/scan/scan_shift_tb.sv tests/scan/clock_gates.v rtl/macros/fakeregfile_128x64.v \
            constraints/scan_chains.tcl scripts/check_scan_shift.tcl; do
  [ -f "$file" ] || fail "$file is missing"
done
libraries=$(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2[0-9]*.lib* 2> /dev/null \
  | grep -v _250407)
[ $(echo $libraries | wc -w) -eq 15 ] || fail "the ASAP7 TT Liberty files were not all found"

work=build/scan_shift
[ $selftest -eq 1 ] && work=build/scan_shift/selftest
rm -rf "$work"
mkdir -p "$work"
echo "database: $database"
echo "work folder: $work"

# Trace the chains and write the netlist
# In the self-test one SI is rewired after the trace, so the netlist skips a
# flop that the table still counts.
echo "== tracing the chains"
SCAN_DATABASE="$database" SCAN_WORK="$work" SCAN_FAULT=$selftest \
  openroad -no_init -exit -threads 4 scripts/check_scan_shift.tcl > "$work/trace.log" 2>&1
status=$?
grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" "$work/trace.log"
[ $status -eq 0 ] || fail "the chain trace failed, see $work/trace.log"
grep -q "^TRACE PASS" "$work/trace.log" || fail "the chain trace did not finish"

# Build cell models from Liberty
echo "== cell models from Liberty"
commands=""
for library in $libraries; do
  commands="$commands read_liberty -ignore_miss_func -overwrite $library;"
done
yosys -q -p "$commands write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 \
  || fail "yosys could not read the Liberty files, see $work/yosys.log"

# Give each remaining master a model
# Taps and other cells without pins get an empty module. The clock gate and
# the register file have their own models, and any other master stops the run.
: > "$work/stubs.v"
missing=0
for master in $(cat "$work/masters.txt"); do
  grep -q "^module $master(" "$work/cells.v" && continue
  case "$master" in
    ICGx1_ASAP7_75t_R|ICGx3_ASAP7_75t_R|ICGx5_ASAP7_75t_R|ICGx5_ASAP7_75t_SL|fakeregfile_128x64) continue ;;
  esac
  if grep -E "^ *$master [^ ]+ \(\);" "$work/netlist.v" > /dev/null && \
     ! grep -E "^ *$master [^ ]+ \(\." "$work/netlist.v" > /dev/null; then
    echo "module $master; endmodule" >> "$work/stubs.v"
    echo "  $master: empty model"
  else
    echo "  $master: no model"
    missing=1
  fi
done
[ $missing -eq 0 ] || fail "some cells have no simulation model"

# Build the simulation
echo "== building with $(verilator --version)"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -j 4 -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$work/obj" \
  tests/scan/scan_shift_tb.sv tests/scan/clock_gates.v rtl/macros/fakeregfile_128x64.v \
  "$work/stubs.v" "$work/cells.v" "$work/netlist.v" > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E "%Error|error:" "$work/build.log" | head -20
  fail "verilator could not build the simulation, see $work/build.log"
fi
echo "built in $(( $(date +%s) - start )) s"

# Shift every chain at once
echo "== shifting"
start=$(date +%s)
timeout 1200 "$work/obj/Vscan_shift_tb" +chains="$work/chains.txt" 2>&1 | tee "$work/shift.log"
status=${PIPESTATUS[0]}
echo "ran in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"

# Judge
if [ $selftest -eq 1 ]; then
  if grep -q "^5 .*FAIL" "$work/shift.log" && [ $(grep -c "FAIL (first" "$work/shift.log") -eq 1 ]; then
    echo "self-test caught the rewired SI on chain 5 and no other chain"
  else
    fail "self-test: the rewired SI on chain 5 was not caught as expected"
  fi

  # Join chain 23 to chain 22 through the ports, so one scan path runs between two pins
  # The joined chain must shift clean with the pins together and break with
  # clk_link 50 ps late, which shows that the skewed runs expose such a path.
  [ "$(awk '$1 == 22 {print $4}' "$work/chains.txt")" = clk_core ] && [ "$(awk '$1 == 23 {print $4}' "$work/chains.txt")" = clk_link ] \
    || fail "self-test: chains 22 and 23 are not a clk_core and a clk_link chain"
  for delay in 0 50; do
    echo "== shifting chain 22 into chain 23 with clk_link $delay ps late"
    "$work/obj/Vscan_shift_tb" +chains="$work/chains.txt" +cross_chain=23 +link_delay_ps=$delay > "$work/shift_cross_$delay.log" 2>&1 \
      || fail "the joined-chain simulation stopped"
    grep -E "^23 " "$work/shift_cross_$delay.log"
  done
  grep -qE "^23 .*PASS" "$work/shift_cross_0.log" || fail "self-test: the joined chain failed with the pins together"
  grep -qE "^23 .*FAIL" "$work/shift_cross_50.log" || fail "self-test: the joined chain shifted clean with clk_link 50 ps late"
  echo "self-test caught the scan path between two pins with clk_link 50 ps late"
  echo "PASS"
  exit 0
fi
grep -q "^SCAN PASS$" "$work/shift.log" || fail "see the chain table above"

# Shift again with each clock pin 50 ps after the other two
# Chains never cross pins, so shifting must not depend on the skew between
# them. The shift constraints rely on this for their hold exception.
for pin in core fab link; do
  echo "== shifting with clk_$pin 50 ps late"
  "$work/obj/Vscan_shift_tb" +chains="$work/chains.txt" +${pin}_delay_ps=50 > "$work/shift_${pin}_late.log" 2>&1 \
    || fail "the simulation with clk_$pin late stopped"
  grep -E "FAIL|chains listed|delayed" "$work/shift_${pin}_late.log"
  grep -q "^SCAN PASS$" "$work/shift_${pin}_late.log" || fail "chains broke with clk_$pin 50 ps late"
  echo "clk_$pin 50 ps late: SCAN PASS"
done
echo "PASS"
