==================================
r03 and r04: first placements
==================================

The two-lane netlist (87,329 cells, 13,943 flops, RTL of commit a1e73f6 with
the gather's busy flag) was placed twice on the designed floorplan: core
137.54 x 206.55 um, 54% utilization with scan flops and taps, 11 macros.

r03 used timing-driven global placement. It took about an hour, almost all of
it in the placer's virtual repair, and then scan stitching stopped::

   Error: stitch.tcl, 111 clk_link has 4394 scan flops, more than 6 chains of 700

r04 placed for wire length only (2 minutes 14 seconds) and then ran
repair_design, to see the paths the RTL must fix.

.. list-table:: Slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - Failing endpoints
     - clk_fab WNS
     - clk_link WNS
     - Crossings (max delay)
   * - r03, after timing-driven placement
     - -102.0
     - -11,890.7
     - 214
     - +419.7
     - +422.2
     - +88.4
   * - r04, wire length and repair_design
     - -442.3
     - -142,449.6
     - 997
     - +463.1
     - +386.4
     - -57.5

Failing endpoints of r04 by unit::

   u_combine    -442.3 ps   465 endpoints (queue_data, reduction_data, state, holding, read_address)
   u_intake     -134.0 ps   530 endpoints (site_count, counted)
   lane[*]        -5.7 ps     2 endpoints

The worst path starts at the link reset carried into clk_core and runs through
about twenty levels of per-ID abort, pick and state logic into a 16:1 64-bit
value mux and a load enable::

   u_link_reset_in_core.reset_n_synced/QN   86 ps
   ... 19 gates (AND3, AND5, NOR3, AO21, AO222, OA21)
   BUFx2 fanout 10                           1176 ps
   NAND2x1 fanout 2, 18.7 fF                 1508 ps
   u_combine.queue_data[1][21]/D            1627 ps   slack -442 ps

The intake's path is the site decision: the skid head's rid selects one of 16
site counts, which is compared with the last-site limit and incremented in the
same cycle.

Fixes that followed: the link flop count needs 8 chains, so the split became 23
core, 8 link and 1 fabric chain. Placement became wire-length driven with setup
repair in the repair stage, since the timing-driven placer's hour is too long
for CI. The combine's and the intake's long paths are cut in the RTL (r05).
