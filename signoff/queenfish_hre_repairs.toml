# Mutants drawn from the modules that release 1.2 repairs
# The lane datapath is unchanged since release 1.0.1 and kept out of this draw;
# the whole draw is in queenfish_hre. hre_gather, unchanged too, stays in: kept
# out, the mutated netlist does not build (its array port fifo_data).
include = "signoff/queenfish_hre.toml"
name = "queenfish_hre_repairs"

[[mutants.keep]]
module = "hre_mul"
reason = "unchanged since release 1.0.1; this draw aims at the release 1.2 repairs, and the whole draw is in queenfish_hre"

[[mutants.keep]]
module = "hre_lane_acc"
reason = "unchanged since release 1.0.1; this draw aims at the release 1.2 repairs, and the whole draw is in queenfish_hre"

[[mutants.keep]]
module = "hre_fp64_add"
reason = "unchanged since release 1.0.1; this draw aims at the release 1.2 repairs, and the whole draw is in queenfish_hre"
