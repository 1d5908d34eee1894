include = "signoff/queenfish_hre.limits.toml"
name = "queenfish_hre_1_1"
design = "build/eco/design.json"

# Release 1.1 is an ECO on the signed-off release 1.0.1 database
[files]
synth = "build/eco/synth/results/1_synth.v"
odb = "build/eco/final/final.odb"
gds = "build/eco/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_pin_skew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/shift_pin_skew.sdc"]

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["link[*].u_fifo.committed_gray", "link[*].u_fifo.read_gray"]
reason = "Send FIFO pointers cross in Gray code through two-flop synchronizers, the write pointer published a whole site at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_child.write_toggle", "u_child.read_toggle"]
reason = "Child buffer presence and release, one toggle flag an entry, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_combine.request_toggle", "u_combine.acknowledge"]
reason = "Toggle handshake of the combine's holding register toward the link ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_flags", "u_regs.port_flags", "u_regs.in_reset_flag", "u_regs.link_clear_toggle", "u_regs.link_clear_seen"]
reason = "Sticky status flags of the link domain, their clear request toggles and the acknowledge of each request, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_combine.holding_targets", "u_combine.reduction_data", "u_combine.reduction_broadcast", "u_combine.reduction_rid"]
reason = "Holding register of a reduction word, stable from the request toggle until the acknowledge returns; the link ports load it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_child.broadcast"]
reason = "Broadcast flag of a child entry, written with the entry and read by the combine only after the entry's write toggle is synchronized"

[[crossing]]
scheme = "static"
from = ["u_intake.copy_gather_rid"]
reason = "Gathered reduction ID, loaded only when run rises; the interface specification requires the send FIFOs to be empty then"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_link_n"]
modes = ["func"]
reason = "Asynchronous reset pins, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.reset_n_synced", "u_reset_fab.reset_n_synced", "u_reset_link.reset_n_synced"]
modes = ["func"]
reason = "Each domain's synchronized reset, resynchronized into the other domains that share its two-clock structures"

# AHB-Lite inputs that the register slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]"]
reason = "Every transfer is a single word to a register, so burst type, protection and locking change no response, and SEQ and NONSEQ are served alike (only HTRANS[1] is read)"

# Placement, pins, outline and clock tree of release 1.0.1 stay as they are
[frozen]
start = "build/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_regs.clear_acknowledged*", "u_regs.clear_waiting*", "u_regs.u_clear_acknowledge_sync.*",
    "_111524_", "_111525_", "_111526_", "_111530_", "_111535_", "_111536_", "_111537_",
    "_111538_", "_111539_", "_111540_", "_111541_", "_111542_", "_111543_", "_111544_",
    "_111545_", "_111546_", "_111547_", "_111548_", "_111549_", "_111550_", "_111551_",
    "_111552_", "_111553_", "_111554_", "_111555_", "_111556_", "_111558_", "_111559_",
    "_111560_", "_111561_", "_111562_", "_111563_", "_111564_", "_111565_", "_111566_",
    "_111567_", "_111568_", "_111570_", "_111571_", "_111572_", "_111574_", "_111575_",
    "_111576_", "_111578_", "_111579_", "_111581_", "_111582_", "_111583_", "_111584_",
    "_111586_", "_111587_", "_111588_", "_111589_", "_111590_", "_112091_", "_112092_",
    "_112093_", "_112094_", "_112095_", "_112096_", "_112099_", "_112101_", "_112102_",
    "_112104_", "_112105_", "_112106_", "_112107_", "_112108_", "_112128_", "_112129_",
    "_112131_", "_112132_", "_112133_", "_112134_", "_112135_", "_112136_", "_112137_",
    "_112242_", "_112243_", "_112244_", "_112246_", "_112247_", "_112248_", "_112249_",
    "_112250_", "_112251_", "_112252_", "_112253_", "_112278_", "_112279_", "_112280_",
    "_112281_", "_112282_", "_112283_", "_112284_", "_112285_", "_112286_", "_112288_",
    "_112289_", "_112290_", "_112291_", "_112292_", "_112317_", "_112318_", "_112319_",
    "_112320_", "_112321_", "_142907_", "_142908_", "_142909_", "_142910_", "_142911_",
    "_142912_",
]
reason = "The 76 new clk_fab flops (the clear acknowledge, its synchronizer and the waiting flags) join the clk_fab tree as new sinks. The 113 gates named by number are gates of the old next-state cones of the changed registers (the link clear toggles and the read data) that no load reads once the patch drives those registers; they are the patch step's build/eco/reports/patch_removed.txt."

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0
