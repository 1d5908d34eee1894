include = "signoff/queenfish_hre.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/final/final.odb"
gds = "build/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan flops and chains are put in by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after global placement"

# The floorplan check must catch a macro turned off its allowed orientations
[[fault]]
name = "macro_rotated"
build = "printf 'read_db build/flow/stitch.odb\\nforeach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED; $inst setOrient R180; break } }\\nwrite_db build/flow/stitch.odb\\n' | openroad -no_init -exit"
command = "python3 scripts/check_floorplan.py build/flow/stitch.odb"
says = "FAIL"
needs = ["build/flow/stitch.odb", "build/flow/scan.odb"]
