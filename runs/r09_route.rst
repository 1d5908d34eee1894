=================================
r09: routed design and sign-off
=================================

r09 takes the detail-placed database of r06 (RTL of bf96440) through a new
clock stage, global and detailed routing, fill and GDS, and runs the whole
sign-off on it in both modes. It ran at 12 threads from the flow of commit
7006e6f. The layout picture is runs/r09_layout.png.

Trunk rule and router convergence
=================================

In r07 the router fell to about 200 violations by its 25th pass and ended at
149 after 64 passes. Of those, 147 were RECTONLY markers on M5 to M7, all on
the clock trunk nets (clknet_* and the clock pins), where a 2x wide wire met
a via landing. ASAP7's width tables allow 0.024 um and then 0.12 um or more
on M5, and 0.032 um and then 0.16 um or more on M6 and M7, so a double-width
wire is not a legal width in this kit either. The trunk rule now keeps double
spacing at the default width.

.. list-table:: Detailed routing
   :header-rows: 1

   * - Run
     - Violations after passes 0, 1, 2, 3
     - Passes
     - Left
     - Time
   * - r07 (2x trunk)
     - 41,104, 13,781, 13,087, 4,426
     - 64
     - 149
     - 3 h 05 min
   * - r09 (1x trunk, 2x spacing)
     - 31,493, 5,215, 4,020, 114
     - 8
     - 0
     - 31 min

Memory clock taps
=================

At the clock stage of r06 the FIFO write clocks came up to 62 ps late,
because the tap buffer sat beside each memory's clock gate and the tree nets
within 80 um of the FIFOs were all too late. The tap now sits beside the
driver of the tree net that it joins, within 150 um of the gate, with the
long wire on the tap's output, and each gate keeps its best of four passes::

   group          r06 E worst (ps)   r09 worst (ps), clock stage
   fifo_write           61.9               8.8
   fifo_read            39.0              50.6
   child_write          40.1              23.0
   child_read           15.0               0.1

Global routing
==============

Global routing converged with no overflow (M3 at 57.3%, 835,480 um). The
repair after it inserted 46 buffers for 23 slew misses and 281 hold
buffers. At the slow corner with global-route parasitics, clk_core WNS is
+0.5 ps with no failing endpoint, clk_fab +373.1 ps, clk_link +341.7 ps.

Sign-off on the routed database
===============================

The whole run (`signoff run signoff/queenfish_hre.toml -j 12 --record`)
took 23 minutes. Every check passed except three::

   OPEN  rtl          2737 of 14012 registers' next states differ from the RTL
   OPEN  slack        hold/shift/SS: -0.054963 ns, rst_fab_n to u_reset_fab.stage1$_DFF_P_/D; 10 endpoints miss
                      hold/shift/TT: -0.035672 ns, 24 endpoints miss
                      hold/shift/FF: -0.037325 ns, rst_link_n to u_reset_link.stage1$_DFF_P_/D; 98 endpoints miss
   OPEN  electrical   slew/func/SS: 9 pins over; worst _098621_/A1 0.3677 ns (at most 0.32)

.. list-table:: Worst slack, r09 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +0.0017
     - +0.0109
   * - func
     - TT
     - +0.3301
     - +0.0091
   * - func
     - FF
     - +0.5051
     - +0.0001
   * - shift
     - SS
     - +5.9242
     - -0.0550
   * - shift
     - TT
     - +6.1705
     - -0.0357
   * - shift
     - FF
     - +6.2982
     - -0.0373

The shift-mode misses are the functional D pins of the reset synchronizers
and of the crossings' first stages. In shift mode every domain runs on the
one test clock, so these paths get a hold check that the functional mode,
which bounds them by maximum delay only, never asks for, and the flow's
repairs run in the functional mode. DRC found no violation in the judged
windows (25,868 markers of rules that stock blocks break too are not judged),
LVS traced every pin, and static IR drop is 1.07% (7.5 mV). Power on the
workload is 71.1 mW, 40.0 mW of it the memories: their Liberty power plus the
stated 2.5 mW for each of the 11.

The rtl check matches registers by name, and 2,258 registers are unmatched,
most of them bits of unpacked arrays (lane address pipes, the combine's
words) that synthesis named differently. The registers that differ sit
behind unmatched ones. equiv (final against synthesis) passes, and gatesim
passes on the final netlist, so this is taken to be a naming gap. Keeping the
flop names in synthesis is the next step.

Own checks on the routed database
=================================

check_clocks with sign-off's extracted parasitics read the tree 25 to 35 ps
earlier than the clock stage's estimate::

   PASS clk_core insertion delay at most 350 ps at every sink (latest 314.5 ps)
   FAIL clk_core port flops 982 from 295.3 to 310.2 ps (window 300 to 350 ps)
   PASS clk_core skew 26.7 ps, clk_fab 9.3 ps, clk_link 31.5 ps (limit 80 ps)
   FAIL lane_bank_inputs 31.3, lane_loop 31.4, fifo_write 30.6, fifo_read 31.0 ps off the schedule

check_shares: hold buffers 4,701 (342.7 um2, 2.61% of standard-cell area),
SLVT 10.15% of instances, utilization at the floorplan 53.92%. All pass.
check_scan_shift: every chain shifts clean.

Not run on r09: check_xprop (RTL only, unchanged since bf96440).
