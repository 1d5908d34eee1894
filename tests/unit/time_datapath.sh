#!/usr/bin/env bash
# Datapath trial synthesis and timing

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_datapath}/timing
rtl=$root/rtl
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
period=1250
mkdir -p "$build"

# Unpack the SS libraries
libraries=()
for group in AO INVBUF OA SIMPLE; do
  source_file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz | head -n 1)
  target=$build/$(basename "$source_file" .gz)
  [ -f "$target" ] || gunzip -c "$source_file" > "$target"
  libraries+=("$target")
done
sequential=$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
gate=$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
macro=$platform/lib/NLDM/fakeregfile_128x64.lib
for file in "${libraries[@]}" "$sequential" "$gate" "$macro"; do
  if [ ! -f "$file" ]; then
    echo "missing library $file"
    echo "FAIL"
    exit 1
  fi
done

failed=0

# Synthesize and time one unit
time_unit() {
  local top=$1
  local input_delay=$2
  local stages=$3
  shift 3
  local directory=$build/$top
  mkdir -p "$directory"

  echo "== $top: synthesis"
  local abc_libraries=""
  for file in "${libraries[@]}" "$sequential"; do
    abc_libraries="$abc_libraries -liberty $file"
  done
  cat > "$directory/synth.ys" <<EOF
read_liberty -lib $sequential
read_liberty -lib $gate
read_liberty -lib $macro
read_slang $rtl/hre_pkg.sv $* --top $top
synth -top $top -flatten -extra-map $platform/../common/lcu_kogge_stone.v
dfflibmap -liberty $sequential -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
abc -D $period -script $platform/../../scripts/abc_speed.script $abc_libraries -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat $(for file in "${libraries[@]}" "$sequential"; do printf -- '-liberty %s ' "$file"; done)
autoname
write_verilog -noattr $directory/netlist.v
EOF
  if ! yosys -q -l "$directory/synth.log" -s "$directory/synth.ys" > /dev/null 2>&1; then
    echo "== $top: synthesis failed (see $directory/synth.log)"
    failed=1
    return
  fi
  grep -E "Chip area|cells$" "$directory/synth.log" | tail -n 2

  echo "== $top: timing at $period ps"
  cat > "$directory/sta.tcl" <<EOF
foreach file {${libraries[*]} $sequential $gate $macro} {
  read_liberty \$file
}
read_verilog $directory/netlist.v
link_design $top

# Clock and interfaces
create_clock -name clock -period $period [get_ports clock]
set_clock_uncertainty 35 [get_clocks clock]
set data_inputs [delete_from_list [all_inputs] [get_ports clock]]
set_input_delay $input_delay -clock clock \$data_inputs
set_output_delay 0 -clock clock [all_outputs]
set_load 2 [all_outputs]

report_checks -path_delay max -format full -digits 0
report_worst_slack -max -digits 0
report_tns -digits 0

# Report the worst path into each register group
proc report_stage {label pattern} {
  set pins [get_pins -quiet \$pattern]
  if {[llength \$pins] == 0} {
    puts "stage \$label: no endpoints"
    return
  }
  set path [lindex [find_timing_paths -path_delay max -to \$pins] 0]
  set slack [get_property \$path slack]
  puts [format "stage %-16s used %5.0f ps  slack %5.0f ps" \$label [expr {$period - \$slack}] \$slack]
}
foreach {label pattern} {$stages} {
  report_stage \$label \$pattern
}
EOF
  if ! sta -no_init -exit "$directory/sta.tcl" > "$directory/sta.log" 2>&1; then
    echo "== $top: timing failed (see $directory/sta.log)"
    failed=1
    return
  fi
  if ! grep -q "^worst slack" "$directory/sta.log"; then
    echo "== $top: no timing report (see $directory/sta.log)"
    failed=1
    return
  fi
  grep -E "^stage|^worst slack|^tns" "$directory/sta.log"
  if grep -q "no endpoints" "$directory/sta.log"; then
    failed=1
  fi
  if grep -q "^worst slack max -" "$directory/sta.log"; then
    failed=1
  fi
}

# Bank data arrives about 240 ps into the cycle, flop outputs about 100 ps
time_unit hre_fp64_add 240 \
  "cycle0 stage1_*/D cycle1 stage2_*/D cycle2 stage3_*/D cycle3 sum_*/D" \
  "$rtl/hre_fp64_add.sv"
time_unit hre_mul 100 \
  "cycle0 stage1_*/D cycle1 stage2_*/D cycle2 product_*/D control control_out_*/D" \
  "$rtl/hre_mul.sv"
time_unit hre_lane_acc 100 \
  "bank_read u_bank.u_macro/r* e0 product_e0_*/D adder_cycle0 u_adder.stage1_*/D adder_cycle1 u_adder.stage2_*/D adder_cycle2 u_adder.stage3_*/D adder_cycle3 sum_*/D bank_write u_bank.u_macro/w* fresh fresh_*/D partial partial_*/D gates u_*_gate.u_icg/ENA" \
  "$rtl/hre_fp64_add.sv" "$rtl/hre_clock_gate.sv" "$rtl/hre_sram_128x64.sv" "$rtl/hre_lane_acc.sv"

if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
