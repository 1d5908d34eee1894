# Queenfish-HRE

Queenfish-HRE is the halo and reduction engine of the lattice-QCD node chip. It takes lattice sites from the vector unit, forms FP64 inner products in two multiplier lanes, copies boundary sites into eight send FIFOs toward the torus links, and combines its sums with its children's in the global reduction tree. It is one flat block, `queenfish_hre`, in ASAP7 with 11 register-file macros, built for clk_core at 800 MHz at SS.

![Layout of r21, release 1.2](runs/r21_layout.png)

**Status: release 1.2 is signed off (SIGNOFF PASS, r21).** Release 1.2 is the RTL of this commit, and INFO.version reads 0x04. It repairs six faults of release 1.1.1 in the stop, the receive path, the resets of the two-clock structures, STATUS.combine_busy, the skid buffer across a stop and the core-side flag clears, and one more that the review of the repairs found (design review, section Review of release 1.2). Each fault has a bench test that fails on the release 1.1.1 RTL and passes on release 1.2 (runs/r19_release_1_2.rst). Release 1.2 also shortens the combine's fold and child adds, so the fold latency to the parent send meets its target (specification, Fold latency).

Release 1.2 is laid out anew from its RTL by `make signoff`, with the frozen outline (141.858 x 210.870 um die), pins and pin order. r21 is one uninterrupted `make signoff THREADS=12 SIGNOFF_FLAGS=--record` in a clean clone with an empty build folder. It started at commit 222a65d, and the skew_func change of 874e22d was committed before the run reached that stage. It gave SIGNOFF PASS with every project script passing (runs/r21_release_1_2.rst). No later commit changes an input of a flow stage. The release bars (`signoff run signoff/queenfish_hre.toml --release`, at commit 04fae9f with the record of r21 committed) then gave SIGNOFF PASS (30 passed, record 24 of 24), and `make views check-views` passed on the final database at the same commit: the views' 18 worst slacks lie within 0.2 ps of the block's own, and their clock tree figures agree exactly. r20, the run before, had signed off the same RTL with a VSS drop 0.006 mV over the block's 1% share. r21 places the memory clock taps away from the row ends where they stood.

The ECO releases stand at commit 00f9fc8, where `make` still builds them: release 1.0.1 (SIGNOFF PASS on the clean rebuild r14, with the release bars), the release 1.1 ECO on it (SIGNOFF PASS, r16) and the release 1.1.1 ECO on that (r18, not signed off: its clocks check had not finished). Their patches, scripts and sign-off configurations stay in eco/ and are not part of `make` or CI at this commit.

Bench figures are those of this commit's RTL. Layout figures are r21's sign-off and project scripts.

| Target | Specification | Release 1.2 | Run |
|---|---|---|---|
| Throughput, sustained workload | site_rate_pct at least 97 (one site per 3 cycles at L = 2) | 99.99% (8,192 sites in 24,577 cycles) | bench workload |
| Gather-on pass, 8^4 at depth 3 | at most 18,400 cycles | 18,080 cycles | bench workload |
| Fold latency to the parent send | at most 70 cycles with four children, 5 more a further child | 68 cycles with four children (48 with none, 83 with seven) | bench nonroot |
| Line and branch coverage | 90% | 99.21% lines, 99.11% branches | sign-off coverage check |
| Mutants | 85% of the draw, 70% in control | 28 of 30, and 19 of 20 in control; the draw aimed at the repairs 29 of 30, and 19 of 20 in control | sign-off mutants check |
| Setup at SS, clk_core 1.25 ns | slack at least 0 | +12.4 ps | r21 sign-off |
| Hold at SS and FF | slack at least 0 | func +24.6 / +7.3 ps, shift +24.6 / +10.0 ps (SS / FF); TT +16.2 ps func, +16.5 ps shift | r21 sign-off |
| Insertion delay | at most 350 ps | 341.3 ps (latest clk_core arrival at SS) | r21, check_clocks |
| Unscheduled skew | 80 ps | 35.4 ps (sign-off), 28.8 ps over 9,584 clk_core sinks (check_clocks) | r21 |
| Port register skew | within the port budgets | 17.5 ps | r21 sign-off |
| Skew schedule | routed arrivals within 20 ps | every group within 17.8 ps (lane_loop the worst) | r21, check_clocks (doc/clock_schedule.rst) |
| Static IR drop | 2% per rail, of which the block keeps 1% | 0.68% VDD (4.74 mV), 0.65% VSS (4.52 mV) | r21 sign-off |
| DRC, LVS | clean | clean | r21 sign-off |
| Utilization at the floorplan | 54% | 54.97% (band 53 to 55%) | r21, check_shares |
| Size | about 50,000 placed instances | 88,655 cells after synthesis, 100,506 placed cells | r21 sign-off |
| Macros | L + 9 | 11 | r21 |
| Hold-buffer share | under 8% of cell area | 3.26% on the final database (6,061 buffers, 441.8 um2), every hold-repair buffer counted | r21, check_shares |
| SLVT share | at most 28% of instances | 9.69% on the final database | r21, check_shares |
| Power at TT | estimate | 71.15 mW on the workload | r21 sign-off |

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the reference model, the Murphi models of the reduction tree at release 1.2 (`make model`), the full RTL at two lanes with the release 1.2 repairs and the shorter fold, the self-checking testbench with a test for each repaired fault, the constraints of both modes, the flow to a routed, filled database and GDS with seven scripted ECO stages, the clock pin skew of 50 ps in both modes, the skew schedule (doc/clock_schedule.rst, from r21), the integration notes (doc/integration.rst) and the view writer and read-back (`make views`, `make check-views`). Release 1.2 was signed off by r21 (and before it by r20), release 1.0.1 by r14 and release 1.1 by r16.

Open, or not done:

- The ECO stages lose pin access now and then (DRT-1231). trim, schedule, eco and the skew stages route through a retry that rips up the cell's nets and routes again. r20's trim stopped on it before trim and schedule had the retry, and r21 needed no retry.
- Three mutants of the whole draw survive, and none can be seen at the block's pins: bit 0 of a normalizer constant in lane 1's adder (a lane add never has an exponent field below 725, so only the unit bench hre_fp64_add_tb catches it), the inverted test enable of lane 0's bank read gate (only the power changes) and, in control, a dropped ID that keeps its remaining-child mask, which is equivalent by reasoning only. The draw aimed at the repairs (signoff/queenfish_hre_repairs.toml, lane datapath kept out) leaves the last one too, and an inverted send FIFO clock gate clock, which shows only in timing. They are listed in tb/README.rst.
- The Murphi models check the closed note of a received word, the acknowledge on transfer and the orphan word, with release 1.1.1 variants that reproduce each fault. They leave out the reset handshake, the skid buffer, the stop length, the flag clears and the settle time after a stop, and the combine model does not follow the child prefetch (model/README.rst).
- The receive path is judged in simulation without metastability. The quiet times, the 18-cycle receive bound and the settle time after a stop allow each synchronizer one late resolution by reasoning (specification, reset handshake), and the review checked them by hand.
- Keeping hre_gather out of a mutant draw makes the mutated netlist fail to build (tool: an array output port, fifo_data), tried again with signoff 1.6d.
- The stages before skew_func read the kit's sequential libraries, whose ICG arc condition leaves every register behind a clock gate untimed in shift mode. Only the skew stages and the slack report read copies without it (specification, Closure), so the eco stage's shift-mode hold repair leaves those registers to them.
- With the source latency range, shift-mode port paths lose up to 50 ps, which is pessimistic: the chip times its ports against each pin's own arrival.
- The kit has one set of RC rules, so sign-off and the views use one extraction at every corner, and FF timing uses the same RC as SS (`queenfish_hre_nominal_rc.spef`).
- The Liberty models carry no derates, no clock uncertainty and no port driving cells (integration notes, Timing models). No top level has used the views beyond the project's read-back.
- skew_func judges its register delay buffer on arrivals before the reroute. At the late end of lane[0]'s registers that estimate came out 3.1 ps (r20) and 3.5 ps (r21) early against the routed figure, so lane_loop ends at 17.8 ps against the 20 ps tolerance where 14.3 ps was expected.
- The clock stage leaves the latest FIFO read clocks about 50 ps late on its own estimate, because the clock gate that drives each macro pin is sized for it only after routing, in the schedule stage.
- The trunk keeps the minimum width at double spacing, because ASAP7 has no legal double width on M5 to M7 (specification, Clock tree).

## Flow

The flow runs synthesis (ORFS, with the register arrays mapped to flops first so that every flop keeps its RTL name) and then one OpenROAD script a stage: floorplan, pins, macros, taps, pdn, scan, place, stitch, repair, detail, cts, groute, droute, trim, schedule, eco, skew_func, skew_shift, skew_route and skew_hold. Each stage saves a database under build/flow, and it is rerun only when the content of its inputs changes. After detailed routing the database is extracted with the kit's rules. trim delays the clk_core root if the extracted tree is early, corrects the memory clocks, and repairs functional hold. schedule judges every memory clock on the extraction of the rerouted database and corrects it again, in up to three rounds. eco repairs shift-mode hold. skew_func first puts a delay buffer in front of a clock gate whose scheduled registers are early as a whole, in the threshold voltage that centres them best. skew_func and skew_shift then repair hold with 50 ps of skew between the clock pins in each mode, skew_route routes again, in a session of its own, the nets of any violation the router left, and skew_hold repairs shift-mode hold at FF timed as sign-off times it. The ECO stages legalize only new, moved and resized cells and reroute their nets. The run records in runs/ say what each run found and changed.

## Using it

You need the installed tools: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in /opt/orfs/flow with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with its Tcl module (tkinter, for the schedule page). `make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model, sign-off checks lock, design, bench, coverage and mutants, then the flow through global placement with its checks |
| `make bench` | The twelve testbench runs |
| `make unit` | The unit benches |
| `make detail` | Synthesis through detailed placement, each stage saving its database under build/flow |
| `make gds` | The clock trees, global and detailed routing, the ECO stages, fill and the GDS in build/final |
| `make signoff` | `make gds`, then the whole sign-off run, the project's own checks and the slack report. `SIGNOFF_FLAGS=--record` writes runs/signoff.csv; the release bars (`--release`) take a run of their own |
| `make views` | The hand-off views of the final database with sign-off's parasitics in build/views |
| `make check-views` | Reads every view back at a top level and compares it with the block's own figures |
| `make report-slack` | Worst and total negative slack per clock, mode and corner on sign-off's parasitics |
| `make model` | The Murphi models (outside CI, about 8 minutes on 4 threads) |
| `make check-scan-shift check-clocks check-shares check-xprop` | The project's own scan shift, clock tree, share and four-state checks |
| `make docs` | Builds every document with docutils |

The ECO chains of releases 1.1 and 1.1.1 (eco/eco.mk, eco/release_1_1_1.mk and their patches) run at commit 00f9fc8, where the Makefile includes them.

`build/` holds every result and is never committed. Make it a link to a folder outside the checkout, as DEVELOPERS.md describes.
