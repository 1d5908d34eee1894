include = "signoff/queenfish_hre.limits.toml"
name = "queenfish_hre_1_1_1"
design = "build/eco_1_1_1/design.json"

# Release 1.1.1 is an ECO on the signed-off release 1.1 database
[files]
synth = "build/eco_1_1_1/synth/results/1_synth.v"
odb = "build/eco_1_1_1/final/final.odb"
gds = "build/eco_1_1_1/final/final.gds"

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

# Placement, pins, outline and clock tree of release 1.1 stay as they are
[frozen]
start = "build/eco/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_regs.event_gray*", "u_regs.u_event_sync.*", "u_regs.link_event_flags*", "clkbuf_eco_*",
    "u_regs.port_flags*", "u_regs.link_flags*", "u_regs.in_reset_flag*",
    "u_regs.link_clear_toggle*", "u_regs.link_clear_seen*", "u_regs.u_link_flag_sync.*",
    "u_regs.u_link_clear_sync.*", "u_regs.u_clear_acknowledge_sync.*",
    "u_regs.clear_acknowledged*", "u_regs.clear_waiting*",
    "_083598_", "_083599_", "_083625_", "_083626_", "_083627_", "_084268_", "_084269_",
    "_084270_", "_084271_", "_084272_", "_084273_", "_084274_", "_084275_", "_084276_",
    "_084277_", "_084278_", "_084279_", "_084280_", "_084281_", "_084282_", "_084283_",
    "_084315_", "_084316_", "_084317_", "_084318_", "_084319_", "_084320_", "_084321_",
    "_084322_", "_084323_", "_084324_", "_084325_", "_084326_", "_084327_", "_084328_",
    "_084329_", "_084330_", "_084331_", "_093683_", "_093684_", "_093685_", "_093686_",
    "_093687_", "_093688_", "_093689_", "_093690_", "_093691_", "_093692_", "_093693_",
    "_093694_", "_093695_", "_093696_", "_093697_", "_093698_", "_093699_", "_093700_",
    "_093701_", "_093702_", "_093703_", "_093704_", "_093705_", "_093706_", "_093707_",
    "_093708_", "_093709_", "_093710_", "_093711_", "_093712_", "_093713_", "_093714_",
    "_093715_", "_093716_", "_093717_", "_093718_", "_112038_", "_112043_", "_112044_",
    "_112045_", "_112047_", "_112055_", "_112056_", "_112057_", "_112058_", "_112059_",
    "_112060_", "_112062_", "_112063_", "_112064_", "_112065_", "_112066_", "_112067_",
    "_112068_", "_112069_", "_112070_", "_112071_", "_112072_", "_112073_", "_112074_",
    "_112075_", "_112076_", "_112077_", "_112079_", "_112080_", "_112081_", "_112082_",
    "_112083_", "_112084_", "_112085_", "_112086_", "_112087_", "_112088_", "_112089_",
    "_112090_", "_112111_", "_112112_", "_112113_", "_112114_", "_112115_", "_112116_",
    "_112118_", "_112119_", "_112121_", "_112122_", "_112123_", "_112124_", "_112125_",
    "_112126_", "_112127_", "_112138_", "_112139_", "_112141_", "_112142_", "_112143_",
    "_112144_", "_112145_", "_112146_", "_112147_", "_112148_", "_112149_", "_112150_",
    "_112152_", "_112153_", "_112155_", "_112156_", "_112157_", "_112159_", "_112161_",
    "_112200_", "_112201_", "_112202_", "_112203_", "_112204_", "_112205_", "_112206_",
    "_112207_", "_112209_", "_112210_", "_112211_", "_112212_", "_112213_", "_112238_",
    "_112239_", "_112240_", "_112241_", "_112330_", "_112331_", "_112332_", "_112333_",
    "_112334_", "_112335_", "_112336_", "_112337_", "_112338_", "_112339_", "_112340_",
    "_112341_", "_112342_", "_112343_", "_112344_", "_112345_", "_112346_", "_112347_",
    "_112348_", "_112349_", "_112350_", "_112351_", "_112352_", "_112353_", "_112354_",
    "_112355_", "_112356_", "_112357_", "_112358_", "_112359_", "_112360_", "_112361_",
    "_112362_", "_112363_", "_112364_", "_112365_", "_112366_", "_112367_", "_112368_",
    "_112369_", "_112370_", "_112371_", "_112372_", "_112373_", "_112374_", "_112375_",
    "_112376_", "_112377_", "_112378_", "_112379_", "_112380_", "_112381_", "_112382_",
    "_112383_", "_112384_", "_112385_", "_112386_", "_112387_", "_112388_", "_112389_",
    "_112390_", "_112391_", "_112392_", "_112393_", "_112394_", "_112395_", "_112396_",
    "_112397_", "_112398_", "_112399_", "_112400_", "_112401_", "_112402_", "_141060_",
    "_141061_", "_141062_", "_141063_", "_141066_", "_141067_", "_141068_", "_141069_",
    "_141070_", "_141071_", "_141072_", "_141073_", "_141074_", "_141075_", "_156202_",
    "_156203_", "clkbuf_leaf_12_clk_link", "clkbuf_leaf_14_clk_fab",
    "clkbuf_leaf_15_clk_fab", "clkbuf_leaf_16_clk_fab", "clkbuf_leaf_16_clk_link",
    "clkbuf_leaf_17_clk_fab", "clkbuf_leaf_18_clk_fab", "eco_111592", "eco_111593",
    "eco_111594", "eco_111596", "eco_111597", "eco_111598", "eco_111600", "eco_111601",
    "eco_111602", "eco_111604", "eco_111605", "eco_111606", "eco_111608", "eco_111609",
    "eco_111610", "eco_111615", "eco_111616", "eco_111617", "eco_111619", "eco_111620",
    "eco_111621", "eco_111623", "eco_111624", "eco_111625", "eco_111627", "eco_111628",
    "eco_111629", "eco_111631", "eco_111632", "eco_111633", "eco_111635", "eco_111636",
    "eco_111637", "eco_111639", "eco_111640", "eco_111641", "eco_111643", "eco_111644",
    "eco_111645", "eco_111647", "eco_111648", "eco_111649", "eco_111651", "eco_111652",
    "eco_111653", "eco_111658", "eco_111659", "eco_111660", "eco_111662", "eco_111663",
    "eco_111664", "eco_111666", "eco_111667", "eco_111668", "eco_111670", "eco_111671",
    "eco_111672", "eco_111673", "eco_111674", "eco_111675", "eco_111676", "eco_111677",
    "eco_111678", "eco_111679", "eco_111680", "eco_111681", "eco_111682", "eco_111683",
    "eco_111684", "eco_111685", "eco_111686", "eco_111687", "eco_111688", "eco_111689",
    "eco_111690", "eco_111691", "eco_111692", "eco_111693", "eco_111694", "eco_111695",
    "eco_111696", "eco_111698", "eco_111699", "eco_111700", "eco_111701", "eco_111702",
    "eco_111703", "eco_111704", "eco_111705", "eco_111706", "eco_111707", "eco_111708",
    "eco_111709", "eco_111710", "eco_111711", "eco_111712", "eco_111713", "eco_111714",
    "eco_111715", "eco_111716", "eco_111717", "eco_111718", "eco_111719", "eco_111720",
    "eco_111721", "eco_111722", "eco_111723", "eco_111724", "eco_112138", "eco_112180",
    "eco_112183", "eco_112219", "eco_112220", "eco_112221", "eco_112222", "eco_112223",
    "eco_112224", "eco_112225", "eco_112226", "eco_112227", "eco_112228", "eco_112229",
    "eco_112230", "eco_112237", "eco_112243", "eco_112244", "eco_112245", "eco_112246",
    "eco_112247", "eco_112248", "eco_112249", "eco_112250", "eco_112252", "eco_112266",
    "eco_112346", "eco_112347", "eco_112348", "eco_112349", "eco_112350", "eco_112351",
    "eco_112374", "eco_112375", "eco_112376", "eco_112379", "eco_112380", "eco_112381",
    "eco_112382", "eco_112383", "eco_112384", "eco_112407", "eco_112408", "eco_112409",
    "eco_143452", "eco_143454", "eco_143455", "eco_154600", "eco_inv_049841",
    "eco_inv_049844", "eco_inv_049847", "eco_inv_049850", "eco_inv_049853",
    "eco_inv_049865", "eco_inv_049868", "eco_inv_049874", "eco_inv_049877",
    "eco_inv_049880", "eco_inv_076096", "eco_inv_012189__new", "eco_inv_012190__new",
    "eco_inv_012191__new", "eco_inv_012192__new", "eco_inv_012193__new",
    "eco_inv_012199__new", "eco_inv_012200__new", "eco_inv_012201__new",
    "eco_inv_014163__new", "eco_inv_u_regs.clear_acknowledge_synced_0",
    "eco_inv_u_regs.clear_acknowledge_synced_1",
    "eco_inv_u_regs.clear_acknowledge_synced_2",
    "eco_inv_u_regs.clear_acknowledge_synced_3",
    "eco_inv_u_regs.clear_acknowledge_synced_4",
    "eco_inv_u_regs.clear_acknowledge_synced_5",
    "eco_inv_u_regs.clear_acknowledge_synced_6",
    "eco_inv_u_regs.clear_acknowledge_synced_7",
    "eco_inv_u_regs.clear_acknowledge_synced_8",
    "eco_inv_u_regs.clear_acknowledge_synced_9",
    "eco_inv_u_regs.clear_acknowledge_synced_10",
    "eco_inv_u_regs.clear_acknowledge_synced_11",
    "eco_inv_u_regs.clear_acknowledge_synced_12",
    "eco_inv_u_regs.clear_acknowledge_synced_13",
    "eco_inv_u_regs.clear_acknowledge_synced_14",
    "eco_inv_u_regs.clear_acknowledge_synced_15",
    "eco_inv_u_regs.clear_acknowledge_synced_16",
    "eco_inv_u_regs.clear_acknowledge_synced_17",
    "eco_inv_u_regs.clear_acknowledge_synced_18", "eco_inv_u_regs.link_clear_seen_0",
    "eco_inv_u_regs.link_clear_seen_1", "eco_inv_u_regs.link_clear_seen_2",
    "eco_inv_u_regs.link_clear_seen_3", "eco_inv_u_regs.link_clear_seen_4",
    "eco_inv_u_regs.link_clear_seen_5", "eco_inv_u_regs.link_clear_seen_6",
    "eco_inv_u_regs.link_clear_seen_7", "eco_inv_u_regs.link_clear_seen_8",
    "eco_inv_u_regs.link_clear_seen_9", "eco_inv_u_regs.link_clear_seen_10",
    "eco_inv_u_regs.link_clear_seen_11", "eco_inv_u_regs.link_clear_seen_12",
    "eco_inv_u_regs.link_clear_seen_13", "eco_inv_u_regs.link_clear_seen_14",
    "eco_inv_u_regs.link_clear_seen_15", "eco_inv_u_regs.link_clear_seen_16",
    "eco_inv_u_regs.link_clear_seen_17", "eco_inv_u_regs.link_clear_seen_18",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_0",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_1",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_2",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_3",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_4",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_5",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_6",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_7",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_8",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_9",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_10",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_11",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_12",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_13",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_14",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_15",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_16",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_17",
    "eco_inv_u_regs.u_clear_acknowledge_sync.stage1_18", "eco_map_012189__new_1",
    "eco_map_012190__new_1", "eco_map_012191__new_1", "eco_map_012192__new_1",
    "eco_map_012193__new_1", "eco_map_012199__new_1", "eco_map_012200__new_1",
    "eco_map_012201__new_1", "eco_map_014163__new_1", "hold8712", "hold8713",
    "hold8714", "hold8715", "hold8716", "hold8717", "hold8718", "hold8719", "hold8720",
    "hold8721", "hold8724", "hold8725", "hold8728", "hold8729", "hold8738", "hold8739",
    "hold8750", "hold8751", "hold8752", "hold8753", "hold8754", "hold8755", "hold8762",
    "hold8763", "hold8764", "hold8765", "hold8766", "hold8767", "hold8776", "hold8777",
    "hold8778", "hold8779", "hold8780", "hold8781", "hold8788", "hold8789", "hold8790",
    "hold8791", "hold9106", "hold9107", "hold9110", "hold9111", "hold9114", "hold9115",
    "hold9116", "hold9117", "hold9120", "hold9121", "hold9130", "hold9131", "hold9132",
    "hold9135", "hold9136", "hold9142", "hold9143", "hold9146", "hold9149", "hold9151",
    "hold9154", "hold9155", "hold9156", "hold9158", "wire2590", "wire2591", "wire2592",
    "wire9885",
]
reason = "The 155 new flops (the event counts in clk_link, their synchronizer, the last samples and the flags in clk_fab) join the clk_link and clk_fab trees as new sinks, on leaf buffers of their own (clkbuf_eco_*), each a sibling of the leaf that its nearest peer hangs on and fed from the same parent net. The removed cells are the 209 flops of the release 1.1 flags and clear handshake and the 568 cells that nothing reads once they are gone: the gates, inverters and hold buffers of their cones, and 7 clock tree leaf buffers (5 of clk_fab, 2 of clk_link) whose every sink was one of those flops. They are the patch step's build/eco_1_1_1/reports/patch_removed.txt."

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0
