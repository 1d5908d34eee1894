# Mutants with the datapath and port modules kept out of the draw
# Release 1.1 changes only the register block. Modules with unpacked array ports
# stay in the draw, since the mutated netlist does not build with them kept.
include = "signoff/queenfish_hre_1_1.toml"

[[mutants.keep]]
module = "hre_sync"
reason = "release 1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1"

[[mutants.keep]]
module = "hre_reset_sync"
reason = "release 1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1"

[[mutants.keep]]
module = "hre_mul"
reason = "release 1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1"

[[mutants.keep]]
module = "hre_lane_acc"
reason = "release 1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1"

[[mutants.keep]]
module = "hre_link_port"
reason = "release 1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1"

[[mutants.keep]]
module = "hre_send_fifo"
reason = "release 1.1 changes only hre_regs, so this draw leaves the module out; the whole draw is in queenfish_hre_1_1"
