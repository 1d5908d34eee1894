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
from = ["u_child.open_request", "u_child.open_echo"]
reason = "Open state of the IDs toward the receive ports and its echo back once every word sampled while open has been written, a level handshake with each level through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["orphan_any"]
reason = "Any port holding a reduction word left by a core reset, a level that lasts until the word is transferred, through a two-flop synchronizer into the busy status"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.event_gray_low", "u_regs.event_gray_high"]
reason = "Two-bit Gray count of each link-side event channel, stepping at most once a clk_link cycle, each bit through its own two-flop synchronizer and compared in clk_fab with its last sample"

[[crossing]]
scheme = "qualified"
from = ["u_combine.holding_targets", "u_combine.reduction_data", "u_combine.reduction_broadcast", "u_combine.reduction_rid"]
reason = "Holding register of a reduction word, stable from the request toggle until the acknowledge returns; the link ports load it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_child.broadcast"]
reason = "Broadcast flag of a child entry, written with the entry and read by the combine only after the entry's write toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_child.closed"]
reason = "Closed note of a child entry, written with the entry and read by the combine only after the entry's write toggle is synchronized"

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
scheme = "synchroniser"
from = ["u_reset_bridge.request_core", "u_reset_bridge.request_link", "u_reset_bridge.echo_core", "u_reset_bridge.echo_link"]
reason = "Four-phase reset handshake between clk_core and clk_link: each side's reset request and the echo of the other side's request, each a level held until its answer returns, through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_fab.reset_n_synced"]
modes = ["func"]
reason = "The synchronized fabric reset, resynchronized into clk_link for the link-side event counts"

# AHB-Lite inputs that the register slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]"]
reason = "Every transfer is a single word to a register, so burst type, protection and locking change no response, and SEQ and NONSEQ are served alike (only HTRANS[1] is read)"

# Bench figures held to the specification's ceilings
[[goal]]
figure = "bench_gather_cycles"
max = 18400

[[goal]]
figure = "bench_fold_parent_cycles"
max = 70

[[goal]]
figure = "bench_fold_parent_cycles_seven"
max = 85
