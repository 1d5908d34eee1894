# Queenfish-HRE

Queenfish-HRE is the halo and reduction engine of the lattice-QCD node chip. It takes lattice sites from the vector unit, forms FP64 inner products in two multiplier lanes, copies boundary sites into eight send FIFOs toward the torus links, and combines its sums with its children's in the global reduction tree. It is one flat block, `queenfish_hre`, in ASAP7 with 11 register-file macros, built for clk_core at 800 MHz at SS.

![Final layout, r13](runs/r13_layout.png)

**Status: SIGNOFF PASS, signed off (release 1.0.1, commit b6676bf, r14).** A clean clone of b6676bf with an empty build folder ran `make signoff THREADS=10 SIGNOFF_FLAGS=--record` and gave SIGNOFF PASS for `queenfish_hre` (29 checks passed in both modes at SS, TT and FF, with 50 ps of skew between the clock pins; frozen, antenna, rebuilt, levels and record had nothing to judge), and every project script passed. The release bars (`signoff run --release`) then passed with 30 checks, the record check included, and `make views` and `make check-views` passed (runs/r14_rebuild.rst). r14 repeats r13's figures exactly. signoff/pending is empty. The outline is the frozen 141.858 x 210.870 um die.

**Release 1.1.1: not signed off yet (r18).** Release 1.1.1 is a second functional ECO, on the release 1.1 database. Every link-side flag is now held in clk_fab, so a clearing write acts at the clk_fab edge at which it takes effect, and each link-side event crosses as one step of a two-bit Gray count per channel. A write never clears an event counted less than 7.4 ns before it, always clears one counted more than 10 ns before it, and no event is lost at any event rate or write spacing. INFO.version reads 0x03, and `rst_fab_n` must be held low for at least 7 rising clk_fab edges (interface, section Flags). This closes finding E1 of the design review. The RTL and bench change is eco/release_1_1_1.patch, applied after the release 1.1 patch by `make eco-1-1-1-sources`, and the ECO chain is eco/release_1_1_1.mk. It starts from the release 1.1 database, copies the changed cones of the register block into it, sweeps the 209 flops of the release 1.1 flags and handshake with the 568 cells that fed only them, places the new cells with every start cell locked, repairs what the change disturbed, and ends with a stage that gives the new flops clock leaf buffers of their own and repairs the last hold endpoints at FF, twice, the second time on the first pass's extraction. The patched bench passes all twelve runs on the 1.1.1 RTL and fails ahb, reset_core and reset_link on the RTL of releases 1.1 and 1.0.1 (`make eco-1-1-1-bench-frozen`), the E1 case among the failures.

| Release 1.1.1 target | Specification | Measured (r18, sign-off on the ECO database) |
|---|---|---|
| Frozen design | no start cell moved, at most 600 cells added | 559 added (481 patch, 33 repair, 45 in the last stage), 777 removed, 0 resized, 0 moved; ports, pins, pin order, outline, placement and clock tree unchanged apart from the listed exceptions (frozen check PASS) |
| clk_core period at SS | 1.25 ns | setup WNS +36.2 ps, TNS 0 |
| Hold at SS, TT and FF, with 50 ps between the clock pins | 0 ps or better | func +25.0 / +13.7 / +5.3 ps, shift +25.0 / +13.7 / +5.3 ps (sign-off's slack check passed) |
| Clock slew at the sinks | 60 ps | 116.4 ps before the new leaf buffers; the clocks check of the final database had not finished |
| Hold-buffer share | under 8% of cell area | 3.21% (check_shares) |
| SLVT share | at most 28% of instances | 10.37% (check_shares) |
| Static IR drop | 2% per rail | passed (0.95% in the first sign-off) |
| DRC and LVS | clean | 0 router violations, DRC and LVS trace passed |
| Scan | full scan, shift clean | 32 chains, 14,226 flops, shift clean, also with each clock pin 50 ps late |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 20 of 20 in control |
| Line and branch coverage | 90% | 99.2% lines, 99.0% branches |
| Power on the workload, TT | | 71.11 mW in the first sign-off (1.1: 71.16, 1.0.1: 71.09) |

**Release 1.1: SIGNOFF PASS (r16), release bars SIGNOFF PASS.** Release 1.1 is a functional ECO on the signed-off 1.0.1 database. Writes may clear link-side flags at any spacing, each flag reads 0 while its clear is in flight, and INFO.version reads 0x02 (interface, section Flags). The RTL and bench change is eco/release_1_1.patch, which `make eco-sources` applies to a copy in build/eco/src, and the ECO scripts are in eco/. The ECO synthesizes the patched RTL, copies the changed registers' cones into the routed database, places the new cells with every start cell locked, stitches the 76 new flops into scan chain 31, reroutes the changed nets and repairs what the change disturbed. On r14's database (r16, runs/r16_eco.rst) it added 335 cells and removed 113, resized and moved none, and rerouted 758 nets (sign-off's frozen check, against the goals of at most 400 added and none moved). `make signoff-eco` gave SIGNOFF PASS for `queenfish_hre_1_1` (30 passed, with the frozen check and the goals), and every project script passed on it (scan shift, check_clocks, check_shares, four-state reset, slack report). The patched bench passes all twelve runs on the patched RTL and fails ahb, reset_core, reset_link and reset_fab on the 1.0.1 RTL (`make eco-bench-frozen`). Release 1.1 is the ECO of commit ae78e74 with the documents and script fixes of the commit that records r16.

| Release 1.1 target | Specification | Measured (r16, sign-off on the ECO database) |
|---|---|---|
| Frozen design | no start cell moved, at most 400 cells added | 335 added, 113 removed, 0 resized, 0 moved, 758 nets rerouted; ports, pins, pin order, outline, placement and clock tree unchanged apart from the listed exceptions |
| clk_core period at SS | 1.25 ns | setup WNS +36.2 ps, TNS 0 |
| Hold at SS, TT and FF, with 50 ps between the clock pins | 0 ps or better | func +24.1 / +12.5 / +5.6 ps, shift +24.1 / +12.5 / +5.2 ps |
| Hold-buffer share | under 8% of cell area | 3.22% (check_shares) |
| SLVT share | at most 28% of instances | 10.35% (check_shares) |
| Static IR drop | 2% per rail | 0.95% |
| DRC and LVS | clean | 0 router violations, DRC and LVS trace passed |
| Scan | full scan, shift clean | 32 chains, 14,280 flops, shift clean, also with each clock pin 50 ps late |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 20 of 20 in control |
| Line and branch coverage | 90% | 99.2% lines, 99.0% branches |
| Insertion delay and skew at SS | clk_core and clk_fab at most 350 ps, port flops 300 to 350 ps, skew 80 ps, schedule within 20 ps | clk_core up to 340.1 ps, clk_fab up to 334.6 ps, port flops 315.4 to 328.6 (clk_core) and 318.9 to 332.8 ps (clk_fab), skew 30.7 / 15.6 / 32.1 ps, every scheduled group within 15.4 ps (check_clocks) |

`signoff run signoff/queenfish_hre_1_1.toml --release` then passed (31 passed, the record check included), and `make views-eco check-views-eco` wrote the ECO's views and read them back (PASS).

Release 1.0.1 corrects the hand-off of release 1.0. The block now tolerates 50 ps of skew between its clock pins in both modes (specification, Clock pin skew), the timing models carry clock tree figures taken as their arcs are, the views hold one SPEF named for the kit's single RC corner, and the integration notes give the figures of r13. Its figures come from r13, which starts from r12's routed database and adds the stages skew_func, skew_shift, skew_route and skew_hold (runs/r13_pin_skew.rst). Release 1.0.1 is commit b6676bf, whose flow is that of commit ec2343e, rebuilt from an empty build folder as r14. Release 1.0 was the flow and RTL of commit f13dfc4 with the documents of commit 030fa8a (r12).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period at SS | 1.25 ns | setup WNS +36.2 ps, TNS 0 (extracted, SS) | | r13, and r14 equal |
| Hold at SS, TT and FF, with 50 ps between the clock pins | 0 ps or better | func +27.1 / +17.4 / +8.2 ps, shift +27.4 / +17.1 / +8.8 ps | | r13, and r14 equal |
| Throughput, sustained workload | one site per 6/L cycles, at least 97% | 99.98% (8,192 sites in 24,580 cycles, L = 2) | bench workload |
| Gather-on pass, 8^4 at depth 3 | stated in the specification | 18,083 cycles | bench workload |
| Fold latency, root with no children | about 70 cycles | 47 cycles (104 for a non-root with two children) | bench workload, nonroot |
| Size | about 50,000 placed instances | 87,048 cells after synthesis, 98,432 placed (r12's 97,811 and the 621 buffers of the skew stages; fill, taps and decap excluded) | r13 |
| Macros | L + 9 | 11 (3,089.9 um2) | r13 |
| Utilization | 54% at the floorplan | 54.35% at the floorplan | r13 |
| SLVT share | at most 28% of instances | 10.38% | check_shares on r13 |
| Insertion delay at SS | clk_core and clk_fab at most 350 ps, port flops 300 to 350 ps | clk_core up to 339.9 ps (port flops 315.2 to 328.4), clk_fab 316.4 to 325.8 ps, clk_link port flops 308.4 to 340.5 ps | check_clocks on r13 (skew_route database), sign-off's SPEF |
| Unscheduled skew | 80 ps in each domain | clk_core 30.7, clk_fab 9.4, clk_link 32.1 ps at SS | check_clocks on r13 (skew_route database) |
| Skew schedule | within 20 ps of the schedule, offsets within 120 ps and under 350 ps | every group within 14.2 ps at SS (worst fifo_read 14.2, lane_bank_read 12.9); doc/clock_schedule.rst gives r12's | check_clocks on r13 (skew_route database) |
| Hold-buffer share | under 8% of cell area | 3.23% (5,904 buffers named hold<N>, 430.4 um2) | check_shares on r13 |
| Static IR drop | 2% per rail | VDD 0.95% (6.67 mV), VSS 0.92% (6.43 mV) | | r13, and r14 equal |
| DRC and LVS | clean | 0 router violations, 0 DRC violations (25,341 markers of rules that stock blocks break too are not judged), LVS trace 0 opens, 0 shorts | r12 |
| Power on the workload | | 71.1 mW at TT: 43.6 mW from the cells' and memories' Liberty (12.6 mW of it the memories') and 27.5 mW from the stated 2.5 mW of each of the 11 memories | r12 |
| Scan | chains within a domain, at most about 700 flops | 32 chains, 241 to 550 flops, shift clean through all, also with each clock pin 50 ps late | check_scan_shift on r13 |
| Line and branch coverage | 90% | 99.2% lines, 99.0% branches | r12 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 20 of 20 in control | r12 |

Slack per clock on sign-off's extracted parasitics with the clock pin skew (`make report-slack`, r13), WNS in ps, TNS 0 everywhere:

| Mode | Corner | clk_core setup / hold | clk_fab setup / hold | clk_link setup / hold | bounded paths setup |
|---|---|---|---|---|---|
| func | SS | +36.2 / +27.1 | +354.6 / +33.9 | +410.8 / +30.8 | +450.1 |
| func | FF | +516.0 / +8.2 | +723.8 / +10.1 | +674.0 / +10.0 | +818.8 |

In shift mode clk_scan has setup +6,323.9 ps and hold +30.8 ps at SS, and +6,442.5 and +9.8 ps at FF. Sign-off's own shift-mode hold at FF is +8.8 ps, because it picks another port-budget reference register (runs/r13_pin_skew.rst). `make views` and `make check-views` on r13's final database passed: 18 slacks within 5 ps of report_slack and the 24 model clock tree figures within 0.1 ps of a timer run under the models' conditions.

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the reference model, the Murphi models of the reduction tree (`make model`), the full RTL at two lanes, the self-checking testbench, the constraints of both modes, the flow to a routed, filled database and GDS with seven scripted ECO stages, the whole sign-off (SIGNOFF PASS on r13, and on the clean rebuild r14 with the release bars), the release 1.1 ECO (SIGNOFF PASS on r16), the clock pin skew of 50 ps in both modes, the skew schedule (doc/clock_schedule.rst), the hold-buffer share, the integration notes (doc/integration.rst) and the view writer and read-back (`make views`, `make check-views`).

Open, or not done:

- Release 1.1.1 is not signed off. On r18's final database every check that finished passed (frozen, slack, DRC, LVS, IR drop, routing and the rest), but the clocks, gatesim, sdc and later checks were still running when the session ended, so the clock slew that the first sign-off failed (116.4 ps against 60 ps) stays in signoff/pending until a whole run passes. The release bars, check_clocks and `make views-1-1-1 check-views-1-1-1` were not run (runs/r18_eco.rst).
- Two mutants survive, and neither can be seen at the block's pins: bit 0 of a normalizer constant in lane 1's adder (a lane add never has an exponent field below 725, so only the unit bench hre_fp64_add_tb catches it) and the inverted test enable of lane 0's bank read gate (only the power changes). They are listed in tb/README.rst.
- Release 1.1 keeps its fault E1: a clear written while a clear of the same bit is in flight acts up to 13 clk_link cycles after its write and clears an event that comes in that time. Release 1.1.1 fixes it.
- `make signoff` has not yet run from an empty build folder with release 1.1.1 in it. The clean run r17 of the commit before (releases 1.0.1 and 1.1, at 10 threads) had reached the schedule stage when it was stopped after 4 h 37 min, and its finished stages match r14's (runs/r17_clean_run.rst).
- The mutant draws of release 1.1.1 (28 of 30 and 19 of 20 in control at seeds 2 and 3 of signoff/queenfish_hre_1_1_1_regs.toml, 28 of 30 and 20 of 20 in the whole draw) drew no line of the new flag logic. Six mutants of it were planted by hand (runs/r18_eco.rst): four are caught, one is equivalent (the Gray count stepping the other way round), and one survives: without the arrival term in the read value a flag is read one clk_fab cycle later, which breaks the 10 ns bound only when a first synchronizer stage resolves late, and RTL simulation never does that.
- Keeping hre_gather out of a mutant draw still makes the mutated netlist fail to build (tool: an array output port, fifo_data), and keeping hre_intake and hre_child_buf with hre_combine fails too (tool: an assignment pattern with too many elements). Tried again with signoff 1.6d.
- The mutant draws of the release 1.1 configuration passed (28 of 30, 20 of 20 in control) but drew none of the changed lines. signoff/queenfish_hre_1_1_regs.toml keeps the unchanged modules without array ports out of the draw. It reached the changed logic at seed 2 (caught) and found a survivor there, now caught by the ahb run. With the bench checks added for the combine and intake, its seeds 2 and 3 catch 28 of 30 and 19 of 20 in control. Of their survivors, five are equivalent by reasoning backed by a planted run (the command left them undecided) and one, the read-toggle synchronizer of the child buffer on the inverted clk_link, shows only in timing that the interface leaves open (runs/r16_eco.rst). hre_combine alone can now be kept out of a draw (26 of 30 with four hre_gather and child-buffer survivors, not answered). Keeping hre_gather out still makes the mutated netlist fail to build (tool: an array output port, fifo_data).
- Sign-off and the project's own timing sessions pick different port-budget reference registers in shift mode. r13's report_slack and the views' read-back gave +4.2 ps where sign-off gave -13.1 ps on scan_in[15] before the skew_hold stage, so skew_hold names that one endpoint.
- With the source latency range, shift-mode port paths lose up to 50 ps, which is pessimistic: the chip times its ports against each pin's own arrival.
- The kit has one set of RC rules, so sign-off and the views use one extraction at every corner, and FF timing uses the same RC as SS (`queenfish_hre_nominal_rc.spef`).
- The Liberty models carry no derates, no clock uncertainty and no port driving cells (integration notes, Timing models). No top level has used the views beyond the project's read-back.
- The clock stage still leaves the latest FIFO read clocks about 50 ps late on its own estimate, because the clock gate that drives each macro pin is sized for it only after routing, in the schedule stage.
- The trunk keeps the minimum width at double spacing, because ASAP7 has no legal double width on M5 to M7 (specification, Clock tree).

## Flow

The flow runs synthesis (ORFS, with the register arrays mapped to flops first so that every flop keeps its RTL name) and then one OpenROAD script a stage: floorplan, pins, macros, taps, pdn, scan, place, stitch, repair, detail, cts, groute, droute, trim, schedule, eco, skew_func, skew_shift, skew_route and skew_hold. Each stage saves a database under build/flow, and it is rerun only when the content of its inputs changes. After detailed routing the database is extracted with the kit's rules. trim delays the clk_core root if the extracted tree is early, corrects the memory clocks, and repairs functional hold. schedule judges every memory clock on the extraction of the rerouted database and corrects it again, in up to three rounds. eco repairs shift-mode hold. skew_func and skew_shift then repair hold with 50 ps of skew between the clock pins in each mode, skew_route routes again, in a session of its own, the nets of any violation the router left, and skew_hold repairs shift-mode hold at FF timed as sign-off times it. The ECO stages legalize only new, moved and resized cells and reroute their nets. The run records in runs/ say what each run found and changed.

## Using it

You need the installed tools: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in /opt/orfs/flow with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with its Tcl module (tkinter, for the schedule page). `make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model, sign-off checks lock, design, bench, coverage and mutants of release 1.0.1 and of release 1.1.1, then the flow through global placement with its checks |
| `make bench` | The twelve testbench runs |
| `make unit` | The unit benches |
| `make detail` | Synthesis through detailed placement, each stage saving its database under build/flow |
| `make gds` | The clock trees, global and detailed routing, the ECO stages, fill and the GDS in build/final (about 2 hours at 10 threads from an empty build) |
| `make signoff` | `make gds` and the release 1.1 and 1.1.1 ECOs, then the whole sign-off run, the project's own checks and the slack report on each of release 1.0.1 (build/final, `make signoff-1-0-1`), release 1.1 (build/eco/final, `make signoff-eco`) and release 1.1.1 (build/eco_1_1_1/final, `make signoff-1-1-1`). `SIGNOFF_FLAGS=--record` writes runs/signoff.csv; the release bars (`--release`) take a run of their own |
| `make views` | The hand-off views of the final database with sign-off's parasitics in build/views |
| `make check-views` | Reads every view back at a top level and compares it with the block's own figures |
| `make report-slack` | Worst and total negative slack per clock, mode and corner on sign-off's parasitics |
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make eco-sources`, `make eco-bench`, `make eco-bench-frozen` | Release 1.1: the patched sources in build/eco/src, the patched bench on them, and the patched bench on the 1.0.1 RTL, where it must fail |
| `make eco-all`, `make signoff-eco`, `make views-eco check-views-eco` | Release 1.1: the ECO on the final 1.0.1 database in build/eco/final, its sign-off run and the project's checks on it, and its hand-off views in build/eco/views with their read-back |
| `make eco-1-1-1-sources`, `make eco-1-1-1-bench`, `make eco-1-1-1-bench-frozen` | Release 1.1.1: the sources with both patches in build/eco_1_1_1/src, the patched bench on them, and the patched bench on the RTL of releases 1.0.1 and 1.1, where it must fail |
| `make eco-1-1-1-all`, `make signoff-1-1-1`, `make views-1-1-1 check-views-1-1-1` | Release 1.1.1: the ECO on the release 1.1 database in build/eco_1_1_1/final, its sign-off run and the project's checks on it, and its hand-off views with their read-back |
| `make check-scan-shift check-clocks check-shares check-xprop` | The project's own scan shift, clock tree, share and four-state checks |
| `make docs` | Builds every document with docutils |

`build/` holds every result and is never committed. Make it a link to a folder outside the checkout, as DEVELOPERS.md describes.
