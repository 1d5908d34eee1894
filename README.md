# Queenfish-HRE

Queenfish-HRE is the halo and reduction engine of the lattice-QCD node chip. It takes lattice sites from the vector unit, forms FP64 inner products in two multiplier lanes, copies boundary sites into eight send FIFOs toward the torus links, and combines its sums with its children's in the global reduction tree. It is one flat block, `queenfish_hre`, in ASAP7 with 11 register-file macros, built for clk_core at 800 MHz at SS.

Layout picture: not yet committed (the picture stage has not run on r05).

**Status: not signed off.** The design is placed on its designed floorplan. Clock trees, routing, GDS and a whole sign-off run are still open, and slow-corner setup after global placement is 25 ps short on 12 endpoints. The figures below come from run r05 (commit 0100b4f, the CI flow of that commit) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period at SS | 1.25 ns | global placement: clk_core WNS -25.4 ps, TNS -133.8 ps, 12 endpoints; clk_fab +434.2, clk_link +416.3, crossings +177.9 | r05 |
| Throughput, sustained workload | one site per 6/L cycles, at least 97% | 99.98% (8,192 sites in 24,580 cycles, L = 2) | bench workload |
| Gather-on pass, 8^4 at depth 3 | stated in the specification | 18,083 cycles | bench workload |
| Fold latency, root with no children | about 70 cycles | 47 cycles (104 for a non-root with two children) | bench workload, nonroot |
| Size | about 50,000 placed instances | 84,958 cells after synthesis | r05 |
| Macros | L + 9 | 11 (3,089.9 um2) | r05 |
| Utilization at the floorplan | 54% | 53.9% | r05 |
| SLVT share | at most 28% of instances | 3.7 to 8.9% | r05 |
| Insertion delay, skew, schedule | 350 ps cap, 80 ps skew, within 20 ps of schedule | not measured: no clock tree yet | |
| Hold-buffer share | under 8% of cell area | not measured: no hold repair yet | |
| Static IR drop | 2% per rail | not measured | |
| Scan | chains within a domain, at most about 700 flops | 32 chains, 241 to 550 flops, all shift clean | check_scan_shift on r04's netlist |
| Line and branch coverage | 90% | 99.1% lines, 98.9% branches | signoff coverage |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, and 20 of 20 in control | signoff mutants, commit of this change |

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the reference model and its special-values case (model/, tests/cases/), the Murphi models of the reduction tree (`make model`), the full RTL at two lanes, the self-checking testbench (twelve runs), the constraints for the func and shift modes, and the flow through detailed placement with scan stitching. CI runs the lock, design, bench, coverage and mutant checks, and the flow through global placement with `signoff run --early` and the floorplan check.

Open: placed setup slack at SS (the intake's operand path), the clock trees, routing, GDS and the whole sign-off run in both modes (the stages `cts`, `groute` and `droute` are written but have not completed a run), and the mutant score. Every miss stands in signoff/pending.

## Using it

You need the installed tools: `signoff` (the project's sign-off), OpenROAD-flow-scripts in /opt/orfs/flow with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: reference model, sign-off checks lock, design, bench, coverage and mutants, then the flow through global placement with its checks |
| `make bench` | The twelve testbench runs |
| `make unit` | The unit benches |
| `make detail` | Synthesis through detailed placement, each stage saving its database under build/flow |
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make check-scan-shift check-xprop` | The project's own scan shift and four-state checks |
| `make docs` | Builds every document with docutils |

`build/` holds every result and is never committed.
