======================
r07: first routed pass
======================

r07 takes the clock-tree database of r06 (version E) through global routing,
post-route repair, detailed routing, fill and GDS, at 8 threads up to global
routing and 12 threads in detailed routing.

Global routing
==============

Global routing on M2 to M7 converged with no overflow. The repair that follows
it (repair_design, then setup and hold, each with an incremental route and
legalization) inserted 48 buffers for 25 slew misses and found no timing to
mend::

   Layer    Resource   Demand   Usage    Overflow
   M2        654058    263220   40.24%   0
   M3        923779    529590   57.33%   0
   M4        708623    125376   17.69%   0
   M5        711282    179199   25.19%   0
   M6        484382     48427   10.00%   0
   M7        491712      8962    1.82%   0
   Total wirelength: 835,386 um, 97,330 nets

.. list-table:: Slow corner, global-route parasitics
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
   * - clk_core
     - +7.4
     - 0
   * - clk_fab
     - +352.0
     - 0
   * - clk_link
     - +340.1
     - 0
   * - crossings (max delay)
     - +272.2
     - 0

The worst clk_core endpoints are the lane write-gate enables (+7.4 and
+19.2 ps) and the first adder stage of lane 0 (+22.9 ps). The database has
100,910 cells, 13,271.8 um2 of cell area and 57.6% utilization, 9.6% SLVT.

Detailed routing
================

The router's violations fell from 41,104 after the first pass to about 200 by
the 25th, and then fell only slowly::

   iteration  0   41,104
   iteration  4    2,805
   iteration 10      710
   iteration 20      224
   iteration 25      201

A trial of the same stage on r06's version B tree fell the same way (42,035,
14,435, ... 740 at the tenth pass) before it was stopped.

The router ended after its 64th pass with 149 violations (the marker count
over all categories was 4,816), and check_antennas found none. The fill step
then stopped before the database was written::

   [ERROR DPL-0050] No fillers found for RVTN.
   Error: droute.tcl, 39 DPL-0050

The rows carry a site for each threshold flavour, and only the LVT fillers
were listed, so the RVT rows had none. The stage now lists every flavour's
fillers and writes the routed database before filling. The routed database
of r07 was lost, so r07 has no GDS, no layout picture and no sign-off run.

The slow convergence is the next work: the passes after the 20th took two to
five minutes each for a few violations. The router's report places should be
read for their layers and cells before the next run.

Own checks on the global-route database
=======================================

check_shares: hold buffers 4,629 (337.5 um2, 2.57% of standard-cell area),
SLVT 10.16% of instances, utilization at the floorplan 53.92%. All pass.

check_clocks, one corner at a time with placement parasitics and the
platform's clock wire estimate (51 ohm/um, where the clock stage assumes M5)::

   FAIL clk_core insertion delay at most 350 ps (latest 403.4 ps at link[1].u_fifo.u_ram.u_macro/wclk)
   FAIL clk_core port flops 982 from 354.9 to 373.7 ps (window 300 to 350 ps)
   PASS clk_fab port flops 201 from 321.3 to 331.4 ps
   PASS clk_core skew 44.6 ps, clk_fab 10.1 ps, clk_link 49.0 ps (limit 80 ps)
   FAIL every scheduled group outside 20 ps (worst fifo_write 103.4 ps)

The clock stage's own report read the same tree 30 to 40 ps earlier, because
it estimates clock wires on M5. The difference must be settled on extracted
parasitics before the root delay and the schedule are tuned again.

scan shift: all 32 chains shift clean on r06 E's database with r07's net
renaming applied.
