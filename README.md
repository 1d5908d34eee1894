# Queenfish-HRE

Queenfish-HRE is the halo and reduction engine of the lattice-QCD node chip. It takes lattice sites from the vector unit, forms FP64 inner products in two multiplier lanes, copies boundary sites into eight send FIFOs toward the torus links, and combines its sums with its children's in the global reduction tree. It is one flat block, `queenfish_hre`, in ASAP7 with 11 register-file macros, built for clk_core at 800 MHz at SS.

![Final layout, r12](runs/r12_layout.png)

**Status: SIGNOFF PASS, signed off.** Run r12, one rebuild from a clean checkout with an empty build folder, gave SIGNOFF PASS for `queenfish_hre` (29 checks passed in both modes at SS, TT and FF; frozen, antenna, rebuilt, levels and record had nothing to judge, the record being written by that run), and every project script passed: scan shift through all 32 chains, the four-state check, the clock checks at SS and FF, the shares and the floorplan check. signoff/pending is empty. The outline is the frozen 141.858 x 210.870 um die.

Release 1.0 is the flow and RTL of commit f13dfc4 with the documents of the commit that records r12. Its figures come from r12: `make signoff THREADS=10 SIGNOFF_FLAGS=--record` in a clean checkout with an empty build folder (runs/r12_closure.rst says where it stopped and went on). `signoff run --release` on the same build then gave SIGNOFF PASS with 30 checks passed (the record check among them), and `make views` and `make check-views` wrote every hand-off view and read each one back, all within 0.5 ps of the block's own slack and 0.1 ps of its port-flop arrivals (runs/r12_views.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period at SS | 1.25 ns | setup WNS +36.2 ps, TNS 0 (extracted, SS) | r12 |
| Hold at SS, TT and FF | 0 ps or better | func +18.8 / +13.6 / +3.4 ps, shift +17.8 / +13.6 / +3.4 ps | r12 |
| Throughput, sustained workload | one site per 6/L cycles, at least 97% | 99.98% (8,192 sites in 24,580 cycles, L = 2) | bench workload |
| Gather-on pass, 8^4 at depth 3 | stated in the specification | 18,083 cycles | bench workload |
| Fold latency, root with no children | about 70 cycles | 47 cycles (104 for a non-root with two children) | bench workload, nonroot |
| Size | about 50,000 placed instances | 87,048 cells after synthesis, 97,811 placed (fill, taps and decap excluded) | r12 |
| Macros | L + 9 | 11 (3,089.9 um2) | r12 |
| Utilization | 54% at the floorplan | 54.35% at the floorplan, 58.2% final | r12 |
| SLVT share | at most 28% of instances | 10.45% | check_shares on r12 |
| Insertion delay at SS | clk_core and clk_fab at most 350 ps, port flops 300 to 350 ps | clk_core up to 339.5 ps (port flops 314.8 to 328.0), clk_fab 316.3 to 325.5 ps, clk_link port flops 308.7 to 340.7 ps | check_clocks on r12, sign-off's SPEF |
| Unscheduled skew | 80 ps in each domain | clk_core 30.7, clk_fab 9.3 ps at SS (clk_link within 80 ps) | check_clocks on r12 |
| Skew schedule | within 20 ps of the schedule, offsets within 120 ps and under 350 ps | every group within 14.5 ps at SS (worst fifo_read 14.5, lane_bank_read 13.3); doc/clock_schedule.rst | check_clocks on r12 |
| Hold-buffer share | under 8% of cell area | 2.86% (5,209 buffers named hold<N>, 379.7 um2) | check_shares on r12 |
| Static IR drop | 2% per rail | VDD 0.95% (6.67 mV), VSS 0.92% (6.43 mV) | r12 |
| DRC and LVS | clean | 0 router violations, 0 DRC violations (25,341 markers of rules that stock blocks break too are not judged), LVS trace 0 opens, 0 shorts | r12 |
| Power on the workload | | 71.1 mW at TT: 43.6 mW from the cells' and memories' Liberty (12.6 mW of it the memories') and 27.5 mW from the stated 2.5 mW of each of the 11 memories | r12 |
| Scan | chains within a domain, at most about 700 flops | 32 chains, 241 to 550 flops, shift clean through all | check_scan_shift on r12 |
| Line and branch coverage | 90% | 99.2% lines, 99.0% branches | r12 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 20 of 20 in control | r12 |

Slack per clock on sign-off's extracted parasitics (`make report-slack`, r12), WNS in ps, TNS 0 everywhere unless given:

| Mode | Corner | clk_core setup / hold | clk_fab setup / hold | clk_link setup / hold | bounded paths setup |
|---|---|---|---|---|---|
| func | SS | +36.2 / +24.7 | +403.7 / +33.8 | +437.6 / +18.8 | +449.9 |
| func | FF | +516.7 / +3.4 | +773.3 / +10.0 | +680.1 / +8.5 | +818.7 |

In shift mode clk_scan has setup +5,933.9 ps and hold +18.4 ps at SS, and +6,306.8 and +3.4 ps at FF.

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the reference model, the Murphi models of the reduction tree (`make model`), the full RTL at two lanes, the self-checking testbench, the constraints of both modes, the flow to a routed, filled database and GDS with three scripted ECO stages, the whole sign-off (SIGNOFF PASS on r12), the skew schedule (doc/clock_schedule.rst), the hold-buffer share, the integration notes (doc/integration.rst) and the view writer and read-back (`make views`, `make check-views`).

Open, or not done:

- Two mutants survive, and neither can be seen at the block's pins: bit 0 of a normalizer constant in lane 1's adder (a lane add never has an exponent field below 725, so only the unit bench hre_fp64_add_tb catches it) and the inverted test enable of lane 0's bank read gate (only the power changes). They are listed in tb/README.rst.
- The Liberty models carry no derates, no clock uncertainty and no port driving cells, and their clock-tree path figures are derated late arrivals, so a top level that derates them again counts the derate twice. No top level has used the views beyond the project's read-back.
- The clock stage still leaves the latest FIFO read clocks about 50 ps late on its own estimate, because the clock gate that drives each macro pin is sized for it only after routing, in the schedule stage.
- The trunk keeps the minimum width at double spacing, because ASAP7 has no legal double width on M5 to M7 (specification, Clock tree).

## Flow

The flow runs synthesis (ORFS, with the register arrays mapped to flops first so that every flop keeps its RTL name) and then one OpenROAD script a stage: floorplan, pins, macros, taps, pdn, scan, place, stitch, repair, detail, cts, groute, droute, trim, schedule and eco. Each stage saves a database under build/flow, and it is rerun only when the content of its inputs changes. After detailed routing the database is extracted with the kit's rules. trim delays the clk_core root if the extracted tree is early, corrects the memory clocks, and repairs functional hold. schedule judges every memory clock on the extraction of the rerouted database and corrects it again, in up to three rounds. eco repairs shift-mode hold last. The three ECO stages legalize only new, moved and resized cells and reroute their nets. The run records in runs/ say what each run found and changed.

## Using it

You need the installed tools: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in /opt/orfs/flow with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with its Tcl module (tkinter, for the schedule page). `make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model, sign-off checks lock, design, bench, coverage and mutants, then the flow through global placement with its checks |
| `make bench` | The twelve testbench runs |
| `make unit` | The unit benches |
| `make detail` | Synthesis through detailed placement, each stage saving its database under build/flow |
| `make gds` | The clock trees, global and detailed routing, the three ECO stages, fill and the GDS in build/final (about 2 hours at 10 threads from an empty build) |
| `make signoff` | `make gds`, then the whole sign-off run on build/final, the project's own checks and the slack report (about 50 minutes more). `SIGNOFF_FLAGS=--record` writes runs/signoff.csv; the release bars (`--release`) take a run of their own |
| `make views` | The hand-off views of the final database with sign-off's parasitics in build/views |
| `make check-views` | Reads every view back at a top level and compares it with the block's own figures |
| `make report-slack` | Worst and total negative slack per clock, mode and corner on sign-off's parasitics |
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make check-scan-shift check-clocks check-shares check-xprop` | The project's own scan shift, clock tree, share and four-state checks |
| `make docs` | Builds every document with docutils |

`build/` holds every result and is never committed. Make it a link to a folder outside the checkout, as DEVELOPERS.md describes.
