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
