# Mutants with the datapath and port modules kept out of the draw
# Release 1.1.1 changes only the register block. hre_combine, hre_intake, hre_gather
# and hre_child_buf stay in the draw: with the four kept out, the mutated netlist
# does not build (hre_gather's array port fifo_data), while hre_combine alone builds.
include = "eco/signoff/queenfish_hre_1_1_1.toml"

[[mutants.keep]]
module = "hre_sync"
reason = "release 1.1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1_1"

[[mutants.keep]]
module = "hre_reset_sync"
reason = "release 1.1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1_1"

[[mutants.keep]]
module = "hre_mul"
reason = "release 1.1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1_1"

[[mutants.keep]]
module = "hre_lane_acc"
reason = "release 1.1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1_1"

[[mutants.keep]]
module = "hre_link_port"
reason = "release 1.1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1_1"

[[mutants.keep]]
module = "hre_send_fifo"
reason = "release 1.1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1_1"
