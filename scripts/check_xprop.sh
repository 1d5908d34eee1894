#!/usr/bin/env bash
# Four-state reset check
set -u
cd "$(dirname "$0")/.."

selftest=0
seed=1
design=design.json
work=build/xprop
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --seed) seed="$2"; shift ;;
    --design) design="$2"; shift ;;
    --work) work="$2"; shift ;;
    *) echo "usage: scripts/check_xprop.sh [--selftest] [--seed N] [--design FILE] [--work DIR]"; echo "FAIL"; exit 2 ;;
  esac
  shift
done

fail() {
  echo "FAIL: $*"
  exit 1
}

# Check the tools and sources
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list from $design"
for file in $rtl rtl/macros/fakeregfile_128x64.v tests/xprop/hre_xprop_tb.sv tests/xprop/ICGx1_ASAP7_75t_R.v; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "simulator: $(iverilog -V 2>&1 | head -1)"

# Copy the RTL, build and run once
# The first argument names the run, the second is a sed edit and the file it
# applies to, for a planted fault. The verdict line is left in $work/NAME.log.
run_case() {
  local name=$1 edit=${2:-} target=${3:-}
  local copy="$work/$name/rtl"
  local sources=""
  rm -rf "$work/$name"
  mkdir -p "$copy"
  echo "== $name: copying the RTL to $copy"
  for file in $rtl; do
    python3 tests/xprop/unroll_arrays.py "$file" "$copy/$(basename "$file")" || fail "cannot copy $file"
    sources="$sources $copy/$(basename "$file")"
  done

  if [ -n "$edit" ]; then
    cp "$copy/$target" "$copy/$target.clean"
    sed -i "$edit" "$copy/$target"
    cmp -s "$copy/$target" "$copy/$target.clean" && fail "$name: the fault could not be planted in $target"
    diff "$copy/$target.clean" "$copy/$target" | sed 's/^/  /'
  fi

  echo "== $name: building"
  iverilog -g2012 -o "$work/$name/xprop.vvp" -s hre_xprop_tb \
    tests/xprop/hre_xprop_tb.sv tests/xprop/ICGx1_ASAP7_75t_R.v rtl/macros/fakeregfile_128x64.v \
    $sources > "$work/$name/build.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -v "sorry: constant selects" "$work/$name/build.log" | head -20
    fail "$name: iverilog could not build the testbench, see $work/$name/build.log"
  fi

  echo "== $name: running seed $seed"
  timeout 600 vvp -n "$work/$name/xprop.vvp" +seed="$seed" 2>&1 | tee "$work/$name.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || fail "$name: vvp stopped with status $status"
}

# Plant two faults and expect each to be caught
# The lane pipeline gate loses its reset term, which leaves that gate closed
# in reset. The link port's transmit valid loses its reset, which leaves
# link_tx_valid unknown after reset.
if [ $selftest -eq 1 ]; then
  run_case gate_reset_term 's/assign pipeline_enable = reset | /assign pipeline_enable = /' hre_lane_acc.sv
  grep -q "^XPROP FAIL: a clock gate stayed closed" "$work/gate_reset_term.log" \
    || fail "self-test: the lane gate without its reset term was not caught"
  echo "caught: lane pipeline gate closed in reset"

  run_case tx_valid_reset "/^ *tx_valid <= 1'b0;/d" hre_link_port.sv
  grep -q "^XPROP FAIL: a control output was unknown" "$work/tx_valid_reset.log" \
    || fail "self-test: link_tx_valid without its reset was not caught"
  echo "caught: link_tx_valid unknown after reset"
  echo "PASS"
  exit 0
fi

run_case rtl
grep -q "^XPROP PASS$" "$work/rtl.log" || fail "see the table above and $work/rtl.log"
echo "PASS"
