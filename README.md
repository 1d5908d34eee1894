# Queenfish-HRE

Queenfish-HRE is the halo and reduction engine of the lattice-QCD node chip. It takes lattice sites from the vector unit, forms FP64 inner products in two multiplier lanes, copies boundary sites into eight send FIFOs toward the torus links, and combines its sums with its children's in the global reduction tree. It is one flat block, `queenfish_hre`, in ASAP7 with 11 register-file macros, built for clk_core at 800 MHz at SS.

![Trial routing, r08](runs/r08_trial_layout.png)

The picture is the short routing trial r08 (eight router passes, 984 violations left), because the routed database of run r07 was lost at its fill step (runs/r07_route.rst).

**Status: not signed off.** The RTL is frozen at commit bf96440, and the outline at 137.538 x 206.550 um. Run r07 took the design through clock trees, global routing with no overflow and 64 passes of detailed routing (149 router violations left), but its fill step stopped before the routed database was written. No GDS exists yet and the whole sign-off has not been run. Figures come from r06 and r07 (RTL of bf96440, flow of commit 7f75723) as named. Every miss stands in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period at SS | 1.25 ns | global route: clk_core WNS +7.4 ps, TNS 0; clk_fab +352.0, clk_link +340.1, crossings +272.2 (SS, global-route parasitics) | r07 |
| Hold at SS and FF | 0 ps or better | after the tree: worst +21.8 ps at SS, +4.0 ps at FF (placement parasitics) | r06 E |
| Throughput, sustained workload | one site per 6/L cycles, at least 97% | 99.98% (8,192 sites in 24,580 cycles, L = 2) | bench workload |
| Gather-on pass, 8^4 at depth 3 | stated in the specification | 18,083 cycles | bench workload |
| Fold latency, root with no children | about 70 cycles | 47 cycles (104 for a non-root with two children) | bench workload, nonroot |
| Size | about 50,000 placed instances | 85,305 cells after synthesis, 100,910 after global routing | r07 |
| Macros | L + 9 | 11 (3,089.9 um2) | r07 |
| Utilization | 54% at the floorplan | 53.9% at the floorplan, 57.6% after the tree and repair | r07 |
| SLVT share | at most 28% of instances | 10.16% | check_shares on r07's global route |
| Insertion delay | clk_core and clk_fab at most 350 ps, port flops 300 to 350 ps | clock stage's estimate (M5 clock wires): clk_core 316.4 to 346.9 ps (port flops 323.0 to 336.6), clk_fab 323.1 to 331.1 ps. check_clocks (platform clock wires): clk_core up to 403.4 ps, port flops 354.9 to 373.7 ps, a miss | r06 E; check_clocks on r07's global route |
| Unscheduled skew | 80 ps in each domain | clk_core 30.5, clk_fab 8.0, clk_link 31.9 ps | r06 E |
| Skew schedule | within 20 ps of the schedule | clock stage's estimate: lane banks and child read within 15 ps, FIFO write clocks up to 61.9 ps off, FIFO read 39.0, child write 40.1. check_clocks: every group outside 20 ps, worst 103.4 ps | r06 E; check_clocks on r07 |
| Hold-buffer share | under 8% of cell area | 2.57% (4,629 buffers, 337.5 um2) | check_shares on r07's global route |
| Static IR drop | 2% per rail | not measured: no final database | |
| Scan | chains within a domain, at most about 700 flops | 32 chains, 241 to 550 flops, shift clean through all | check_scan_shift on r06 E's database |
| Line and branch coverage | 90% | 99.2% lines, 99.0% branches | signoff coverage, commit 6ac7f7e |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, and 20 of 20 in control | signoff mutants, commit 6ac7f7e |

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the reference model and its special-values case (model/, tests/cases/), the Murphi models of the reduction tree (`make model`), the full RTL at two lanes (frozen), the self-checking testbench (twelve runs, also clean on the synthesized and placed netlists from random starts), the constraints for the func and shift modes with every crossing listed, and the flow through clock trees and global routing with no overflow. CI runs the lock, design, bench, coverage and mutant checks, and the flow through global placement with `signoff run --early` and the floorplan check.

Open: detailed routing to zero violations (149 left after 64 passes in r07), fill, GDS and the whole sign-off run in both modes; insertion delay and the skew schedule, which the project's clock check reads 30 to 40 ps later than the clock stage does (clk_core up to 403 ps against the 350 ps cap, FIFO write clocks up to 103 ps off the schedule); the hand-off views (LEF, Liberty, SPEF). Every miss stands in signoff/pending.

## Using it

You need the installed tools: `signoff` (the project's sign-off), OpenROAD-flow-scripts in /opt/orfs/flow with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model, sign-off checks lock, design, bench, coverage and mutants, then the flow through global placement with its checks |
| `make bench` | The twelve testbench runs |
| `make unit` | The unit benches |
| `make detail` | Synthesis through detailed placement, each stage saving its database under build/flow |
| `make droute gds` | The clock trees, global and detailed routing, fill and the GDS in build/final |
| `make signoff` | The whole sign-off run on build/final and the project's own checks (hours) |
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make check-scan-shift check-clocks check-shares check-xprop` | The project's own scan shift, clock tree, share and four-state checks |
| `make docs` | Builds every document with docutils |

`build/` holds every result and is never committed.
