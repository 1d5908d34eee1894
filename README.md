# Queenfish-HRE

Queenfish-HRE is the halo and reduction engine of the lattice-QCD node chip. It takes lattice sites from the vector unit, forms FP64 inner products in two multiplier lanes, copies boundary sites into eight send FIFOs toward the torus links, and combines its sums with its children's in the global reduction tree. It is one flat block, `queenfish_hre`, in ASAP7 with 11 register-file macros, built for clk_core at 800 MHz at SS.

![Final layout, r13](runs/r13_layout.png)

**Status: release 1.2 is not signed off yet.** Release 1.2 is the RTL of this commit. It repairs six faults of release 1.1.1 in the stop, the receive path, the resets of the two-clock structures, STATUS.combine_busy, the skid buffer across a stop and the core-side flag clears, and one more that the review of the repairs found (design review, section Review of release 1.2). INFO.version reads 0x04. Each fault has a bench test that fails on the release 1.1.1 RTL and passes on release 1.2 (runs/r19_release_1_2.rst). Release 1.2 is laid out anew from its RTL by `make signoff`, with the frozen outline (141.858 x 210.870 um die), pins and pin order. Its first layout run, r19, had finished the stages through skew_func and was in skew_shift when this commit was made, so it has no sign-off verdict yet, and the layout figures below are from its stages so far.

The ECO releases stand at commit 00f9fc8, where `make` still builds them: release 1.0.1 (SIGNOFF PASS on the clean rebuild r14, with the release bars), the release 1.1 ECO on it (SIGNOFF PASS, r16) and the release 1.1.1 ECO on that (r18, not signed off: its clocks check had not finished). Their patches, scripts and sign-off configurations stay in eco/ and are not part of `make` or CI at this commit.

| Target | Specification | Release 1.2 | Run |
|---|---|---|---|
| Throughput, sustained workload | site_rate_pct at least 97 (one site per 3 cycles at L = 2) | 99.99% (8,192 sites in 24,577 cycles) | bench workload |
| Gather-on pass, 8^4 at depth 3 | at most 18,400 cycles | 18,076 cycles | bench workload |
| Fold latency to the parent send | at most 70 cycles with four children, 5 more a further child | **missed**: 93 cycles with four children (53 with none, 123 with seven); each child add takes 10 cycles | bench nonroot |
| Line and branch coverage | 90% | 99.21% lines, 99.09% branches | sign-off coverage check |
| Mutants | 85% of the draw, 70% in control | 28 of 30, and 20 of 20 in control | sign-off mutants check |
| clk_core at SS, setup | 1.25 ns | +21.1 ps at global route (estimated parasitics); not signed off | r19 |
| Utilization at the floorplan | 54% | **outside the band**: 55.09% by check_shares (band 53 to 55%; 54.8% by check_floorplan), since the frozen outline holds about 1% more cell area | r19 |
| Size | about 50,000 placed instances | 88,873 cells after synthesis, 98,148 after detailed placement | r19 |
| Macros | L + 9 | 11 | r19 |
| Skew schedule | routed arrivals within 20 ps | every group within 10.6 ps after the schedule stage | r19 |
| Hold-buffer share | under 8% of cell area | 3.81% on the schedule database, all hold-repair buffers counted | r19, check_shares |
| SLVT share | at most 28% of instances | 9.23% on the schedule database | r19, check_shares |
| Hold, insertion delay, skew, IR drop, DRC, LVS, scan, power | as in the specification | not measured on release 1.2 yet | |

The last signed-off layout, release 1.0.1 (r13, repeated by r14), met every layout target: setup WNS +36.2 ps at SS, hold +8.2 ps at FF, insertion delay up to 339.9 ps with port flops at 315.2 to 328.4 ps, skew within 32.1 ps, every scheduled group within 14.2 ps, hold-buffer share 3.23% (counting hold<N> only), SLVT 10.38%, IR drop 0.95%, DRC and LVS clean, 32 scan chains clean (runs/r13_pin_skew.rst, runs/r14_rebuild.rst).

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the reference model, the Murphi models of the reduction tree (`make model`), the full RTL at two lanes with the release 1.2 repairs, the self-checking testbench with a test for each repaired fault, the constraints of both modes, the flow to a routed, filled database and GDS with seven scripted ECO stages, the clock pin skew of 50 ps in both modes, the skew schedule (doc/clock_schedule.rst), the integration notes (doc/integration.rst) and the view writer and read-back (`make views`, `make check-views`). Release 1.0.1 was signed off (r14), and release 1.1 (r16).

Open, or not done:

- Release 1.2 is not laid out or signed off yet. `make signoff` from an empty build folder (about seven hours at 10 threads) has to give SIGNOFF PASS with every project script passing. r19 is its first run (runs/r19_release_1_2.rst).
- The fold latency to the parent send misses its target: 93 clk_core cycles for a node with four children against at most 70, because each child add is a chain of ten cycles (specification, Fold latency). It stands in signoff/pending under the goals check, so the best verdict that release 1.2 can reach is SIGNOFF OPEN until the child adds are shortened.
- check_shares puts the utilization at release 1.2's floorplan at 55.09%, outside its band of 53 to 55%, because the frozen outline now holds about 1% more cell area. It stands in signoff/pending. check_floorplan, with its own band of 52 to 56%, gives 54.8%.
- The schedule stage's second round estimates parasitics from placement (runs/r19_release_1_2.rst), and on r19 its hold repair added about 1,780 buffers where the first round, timed on the extraction, added 15. Running each round in a session of its own would avoid them.
- The hold-buffer share now counts the skew_hold stage's hold_scan_in_<N> buffers with the hold<N> buffers of repair_timing (specification, Closure). It has not been measured on a release 1.2 database yet.
- Two mutants survive, and neither can be seen at the block's pins: bit 0 of a normalizer constant in lane 1's adder (a lane add never has an exponent field below 725, so only the unit bench hre_fp64_add_tb catches it) and the inverted test enable of lane 0's bank read gate (only the power changes). They are listed in tb/README.rst. The whole draw did not reach the release 1.2 repairs, and a draw aimed at them is described below.
- The Murphi models were not changed for release 1.2. Neither models the closed note of a received word, the settle time after a stop or the reset handshake, which are judged by the bench, the unit benches and the review's reasoning.
- The receive path is judged in simulation without metastability. The quiet times, the 18-cycle receive bound and the settle time after a stop allow each synchronizer one late resolution by reasoning (specification, reset handshake), and the review checked them by hand.
- Keeping hre_gather out of a mutant draw makes the mutated netlist fail to build (tool: an array output port, fifo_data), tried again this time with signoff 1.6d. The draw aimed at the repairs (signoff/queenfish_hre_repairs.toml, lane datapath kept out) catches 29 of 30 and 20 of 20 in control. Its survivor inverts a send FIFO clock gate's clock, which shows only in timing.
- Sign-off and the project's own timing sessions pick different port-budget reference registers in shift mode. In r13, report_slack and the views' read-back gave +4.2 ps where sign-off gave -13.1 ps on scan_in[15] before the skew_hold stage, so skew_hold names that one endpoint.
- With the source latency range, shift-mode port paths lose up to 50 ps, which is pessimistic: the chip times its ports against each pin's own arrival.
- The kit has one set of RC rules, so sign-off and the views use one extraction at every corner, and FF timing uses the same RC as SS (`queenfish_hre_nominal_rc.spef`).
- The Liberty models carry no derates, no clock uncertainty and no port driving cells (integration notes, Timing models). No top level has used the views beyond the project's read-back.
- The clock stage leaves the latest FIFO read clocks about 50 ps late on its own estimate, because the clock gate that drives each macro pin is sized for it only after routing, in the schedule stage.
- The trunk keeps the minimum width at double spacing, because ASAP7 has no legal double width on M5 to M7 (specification, Clock tree).

## Flow

The flow runs synthesis (ORFS, with the register arrays mapped to flops first so that every flop keeps its RTL name) and then one OpenROAD script a stage: floorplan, pins, macros, taps, pdn, scan, place, stitch, repair, detail, cts, groute, droute, trim, schedule, eco, skew_func, skew_shift, skew_route and skew_hold. Each stage saves a database under build/flow, and it is rerun only when the content of its inputs changes. After detailed routing the database is extracted with the kit's rules. trim delays the clk_core root if the extracted tree is early, corrects the memory clocks, and repairs functional hold. schedule judges every memory clock on the extraction of the rerouted database and corrects it again, in up to three rounds. eco repairs shift-mode hold. skew_func and skew_shift then repair hold with 50 ps of skew between the clock pins in each mode, skew_route routes again, in a session of its own, the nets of any violation the router left, and skew_hold repairs shift-mode hold at FF timed as sign-off times it. The ECO stages legalize only new, moved and resized cells and reroute their nets. The run records in runs/ say what each run found and changed.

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
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make check-scan-shift check-clocks check-shares check-xprop` | The project's own scan shift, clock tree, share and four-state checks |
| `make docs` | Builds every document with docutils |

The ECO chains of releases 1.1 and 1.1.1 (eco/eco.mk, eco/release_1_1_1.mk and their patches) run at commit 00f9fc8, where the Makefile includes them.

`build/` holds every result and is never committed. Make it a link to a folder outside the checkout, as DEVELOPERS.md describes.
