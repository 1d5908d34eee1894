# Queenfish-HRE

Queenfish-HRE is the halo and reduction engine of the lattice-QCD node chip. It takes lattice sites from the vector unit, forms FP64 inner products in two multiplier lanes, copies boundary sites into eight send FIFOs toward the torus links, and combines its sums with its children's in the global reduction tree. It is one flat block, `queenfish_hre`, in ASAP7 with 11 register-file macros, built for clk_core at 800 MHz at SS.

![Final layout, r11](runs/r11_layout.png)

**Status: SIGNOFF OPEN, not signed off.** The whole `signoff run` on run r11 (flow of commit d12d6a4, RTL frozen at commit bf96440) passed 28 checks in both modes at every corner. The one open check is rtl, listed in signoff/pending with its reason. The project's clock check misses two schedule items (below). The outline is 137.538 x 206.550 um. Figures come from r11 unless another run is named. The records are in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period at SS | 1.25 ns | setup WNS +1.4 ps, TNS 0 (extracted, SS); hold WNS +4.8 ps at FF | r11 |
| Hold at SS, TT and FF | 0 ps or better | func +19.7 / +10.5 / +4.8 ps, shift +17.3 / +10.5 / +4.8 ps (SS / TT / FF) | r11 |
| Throughput, sustained workload | one site per 6/L cycles, at least 97% | 99.98% (8,192 sites in 24,580 cycles, L = 2) | bench workload |
| Gather-on pass, 8^4 at depth 3 | stated in the specification | 18,083 cycles | bench workload |
| Fold latency, root with no children | about 70 cycles | 47 cycles (104 for a non-root with two children) | bench workload, nonroot |
| Size | about 50,000 placed instances | 85,305 cells after synthesis, 96,331 placed (fill and taps excluded) | r11 |
| Macros | L + 9 | 11 (3,089.9 um2) | r11 |
| Utilization | 54% at the floorplan | 53.92% at the floorplan, 57.8% final | r11 |
| SLVT share | at most 28% of instances | 10.07% | check_shares on r11 |
| Insertion delay at SS | clk_core and clk_fab at most 350 ps, port flops 300 to 350 ps | clk_core 286.8 to 337.2 ps (port flops 318.1 to 333.2), clk_fab 319.1 to 328.3 ps, clk_link 290.3 to 325.0 ps | check_clocks on r11, extracted |
| Unscheduled skew | 80 ps in each domain | clk_core 27.3, clk_fab 9.2, clk_link 31.3 ps at SS | check_clocks on r11 |
| Skew schedule | within 20 ps of the schedule | banks, lane groups and child buffer within 12.2 ps; fifo_write 25.3 ps and fifo_read 21.1 ps off, a miss | check_clocks on r11 |
| Hold-buffer share | under 8% of cell area | 3.08% (5,575 buffers, 406.4 um2) | check_shares on r11 |
| Static IR drop | 2% per rail | 0.93% (6.5 mV) | r11 |
| DRC and LVS | clean | 0 router markers, 0 DRC violations in the judged windows, LVS (pin and net trace) clean | r11 |
| Power on the workload | | 71.2 mW at TT, 40.0 mW of it the memories' stated figure | r11 |
| Scan | chains within a domain, at most about 700 flops | 32 chains, 241 to 550 flops, shift clean through all | check_scan_shift on r11 |
| Line and branch coverage | 90% | 99.2% lines, 99.0% branches | r11 |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, and 20 of 20 in control | r11 |

Slack per clock at SS and FF on sign-off's extracted parasitics (`make report-slack`, r11), in ps:

| Mode | Corner | clk_core setup / hold | clk_fab setup / hold | clk_link setup / hold | bounded paths setup |
|---|---|---|---|---|---|
| func | SS | +1.4 / +16.9 | +396.2 / +33.8 | +352.0 / +25.2 | +311.6 |
| func | FF | +509.6 / +4.8 | +761.9 / +10.3 | +631.4 / +9.4 | +731.1 |

In shift mode clk_scan has setup +5,916.8 ps and hold +12.7 ps at SS, and +6,293.4 and +9.6 ps at FF. TNS is 0 everywhere, and no endpoint fails. At TT, sign-off gives func setup +337.1 ps and hold +10.5 ps as the worst over all clocks.

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the reference model and its special-values case (model/, tests/cases/), the Murphi models of the reduction tree (`make model`), the full RTL at two lanes (frozen), the self-checking testbench (twelve runs, also clean on the synthesized and final netlists from random starts), the constraints for the func and shift modes with every crossing listed, and the flow to a routed, filled database and GDS with two scripted ECO stages after routing. Every sign-off check but rtl passes on r11. CI runs the lock, design, bench, coverage and mutant checks, and the flow through global placement with `signoff run --early` and the floorplan check.

Open:

- rtl. 2,258 registers are not matched by name between the RTL and the final netlist, and the register next states compared from those unmatched start states differ. equiv and gatesim pass on the same netlist. The next step is to keep the flop names in synthesis, which means a new synthesis and a full rerun.
- Skew schedule. Two send FIFOs' memory clocks are 25.3 ps (write) and 21.1 ps (read) off the schedule after routing, against 20 ps. The trim stage acts on the estimate before its own reroute.
- Setup at SS has 1.4 ps of margin, so any later change to the layout must be checked by a whole sign-off run.
- The trunk keeps the minimum width at double spacing, because ASAP7 has no legal double width on M5 to M7 (specification, Clock tree).
- The hand-off views (`make views`: abstract LEF, Liberty per corner, each written in a session of its own, and netlists) were written from r11 with sign-off's parasitics, 1,795 pins in each. They have not been used at a top level. The Liberty views carry no derates or clock uncertainty, so the top level must apply its own, and they are timed from the functional constraints (constraints/func.sdc) without port driving cells.

## Flow

The flow runs synthesis (ORFS) and then one OpenROAD script a stage: floorplan, pins, macros, taps, pdn, scan, place, stitch, repair, detail, cts, groute, droute, trim and eco. Each stage saves a database under build/flow, and it is rerun only when the content of its inputs changes. After detailed routing the database is extracted with the kit's rules. trim then delays the clk_core root and corrects the memory clocks on those parasitics, and repairs functional hold. eco repairs shift-mode hold on the parasitics of trim's result. Both ECO stages legalize only new and resized cells and reroute their nets. The run records in runs/ say what each run found and changed.

## Using it

You need the installed tools: `signoff` (the project's sign-off), OpenROAD-flow-scripts in /opt/orfs/flow with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model, sign-off checks lock, design, bench, coverage and mutants, then the flow through global placement with its checks |
| `make bench` | The twelve testbench runs |
| `make unit` | The unit benches |
| `make detail` | Synthesis through detailed placement, each stage saving its database under build/flow |
| `make gds` | The clock trees, global and detailed routing, the trim and hold ECOs, fill and the GDS in build/final (about 2.5 to 3 hours at 12 threads from an empty build) |
| `make signoff` | The whole sign-off run on build/final, the project's own checks and the slack report (about 40 minutes) |
| `make views` | The hand-off views of the final database in build/views |
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make check-scan-shift check-clocks check-shares check-xprop` | The project's own scan shift, clock tree, share and four-state checks |
| `make docs` | Builds every document with docutils |

`build/` holds every result and is never committed.
