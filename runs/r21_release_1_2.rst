=========================================
r21: release 1.2, memory taps spread out
=========================================

r20 signed off release 1.2 with a VSS drop of 7.006 mV, 0.006 mV over the 1%
that the block keeps of the 2% (specification, Power grid). Both rails had
their worst drop at one spot::

   memory_tap_4,VSS,M1,60.5610,106.3800,0.007006
   memory_tap_0,VSS,M1,60.5610,106.3800,0.007006
   memory_tap_4,VDD,M1,60.5610,106.1100,0.693620

Cause
=====

The clock stage placed each memory tap buffer beside the tree buffer that it
joins. Seven taps and the two clk_core root buffers had been placed within
1.5 um of each other, at the end of a row next to u_child's memory. The last
M5 strap before the memory's halo stands 4.4 um away, because the next strap
would fall in the halo and is cut. The rails of those rows were fed from one
end and carried about 86 uW of clock buffer power, 55 uW of it in the taps.
The drop rose from 1.7 mV at the strap to 7.0 mV at the row end. The second
worst spot (5.2 mV, at 38.8, 79.4) was another group of five taps around the
clk_core root buffer at the west row end of lane[1]'s memory.

Fix
===

Each tap is now placed 10 um from its driver toward its gate, or half way
where the gate is nearer (``tap_location`` in flow/common.tcl, used by the
clock stage and by the schedule stage's retap). The arrivals and the schedule
are met as before, because the clock stage measures each tap's arrival over
its four passes. The taps of the first group ended on rows 111.8 to 113.9 um
and near the M5 strap at 56.4 um, and those of the second group east of the
lane memories, next to the strap at 51.0 um. An OpenROAD drop estimate on the
two clock tree databases, with the same default activity for both, gave 5.16
and 3.00 mV at the first spot and 5.05 and 3.73 mV at the second, for r20 and
r21.

The skew_func stage now tries the SLVT, RVT and LVT BUFx2 in front of a clock
gate whose registers are early as a whole and keeps the one with the smallest
worst error on the timed arrivals. On r21 the LVT buffer was kept again::

   lane[0].u_lane.u_pipeline_gate.u_icg      489 registers, error  -31.9 to   -7.5 ps
     lane[0].u_lane.u_pipeline_gate.u_icg: BUFx2_ASAP7_75t_SL gives  -14.7 to   +9.7 ps
     lane[0].u_lane.u_pipeline_gate.u_icg: BUFx2_ASAP7_75t_R gives   -2.3 to  +22.1 ps
     lane[0].u_lane.u_pipeline_gate.u_icg: BUFx2_ASAP7_75t_L gives  -10.1 to  +14.3 ps
     lane[0].u_lane.u_pipeline_gate.u_icg: adds BUFx2_ASAP7_75t_L, worst error 14.3 ps

The routed group came out at 312.5 to 337.8 ps, 3.5 ps later at its late end
than this estimate. In r20 the same estimate was 3.1 ps short.

Run
===

r21 is one uninterrupted ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone with an empty build folder. It started at commit 222a65d. The
skew_func change (874e22d) was committed in the clone before the run reached
that stage, so every stage read the scripts of 874e22d. No stage ran twice,
and no stage needed the DRT-1231 retry. The run took 3 h 27 min. The picture
of its final database is runs/r21_layout.png.

.. list-table:: Stages of r20 and r21 (12 threads)
   :header-rows: 1

   * - Stage
     - r20
     - r21
   * - synthesis
     - 88,655 cells, 14,342.4 um2
     - the same
   * - detail, clk_core with ideal clocks
     - -3.8 ps
     - -3.8 ps
   * - cts
     - +20.3 ps, 4,457 hold buffers
     - +20.3 ps, 4,487 hold buffers
   * - groute
     - +19.1 ps, overflow 0, 896,958 um
     - +19.2 ps, overflow 0, 897,537 um
   * - droute
     - 0 violations, 730,544 um
     - 0 violations, 730,317 um
   * - trim
     - 225 hold buffers, 51 violations left after a DRT-1231 retry
     - 225 hold buffers, routed clean
   * - schedule
     - restarted once, then within 11.5 ps
     - 5 and 1 hold buffers in two rounds, every memory group within 9.2 ps
   * - eco
     - 331 hold buffers
     - 360 hold buffers
   * - skew_func, skew_shift, skew_hold
     - 347, 31 and 7 hold buffers (rerun)
     - 335, 280 and 14 hold buffers

Sign-off
========

::

   PASS  ir           2 of 2 items passed, 884 s
   PASS  clocks       16 of 16 items passed, 1557 s
   SIGNOFF PASS queenfish_hre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project scripts all passed: the scan shift through 32 chains (also with
each clock pin 50 ps late), check_clocks at both corners, check_shares and
xprop. The worst setup path runs from lane[1]'s memory read data into the
adder::

   Startpoint: lane[1].u_lane.u_bank.u_macro
   Endpoint: lane[1].u_lane.u_adder.stage1_small[52]$_DFF_P_
                                           0.0124   slack (MET)

.. list-table:: r20 and r21 at sign-off
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - setup at SS
     - +15.0 ps
     - +12.4 ps
   * - hold, func SS / TT / FF
     - +24.2 / +16.0 / +5.3 ps
     - +24.6 / +16.2 / +7.3 ps
   * - hold, shift SS / TT / FF
     - +24.2 / +16.0 / +8.8 ps
     - +24.6 / +16.5 / +10.0 ps
   * - IR drop VDD / VSS
     - 0.91% / 1.00% (6.38 / 7.006 mV)
     - 0.68% / 0.65% (4.74 / 4.52 mV)
   * - worst drop at
     - memory taps, 60.6, 106.4
     - lane[0]'s memory, 44.6, 122.4
   * - latest clk_core arrival (check_clocks)
     - 339.0 ps
     - 341.3 ps
   * - clk_core skew, sign-off / check_clocks
     - 32.1 / 30.0 ps
     - 35.4 / 28.8 ps
   * - port register skew
     - 16.9 ps
     - 17.5 ps
   * - schedule groups, worst error
     - 19.0 ps (lane_loop)
     - 17.8 ps (lane_loop)
   * - hold buffers
     - 6,075, 442.9 um2, 3.27%
     - 6,061, 441.8 um2, 3.26%
   * - SLVT share
     - 9.70%
     - 9.69%
   * - placed cells
     - 100,541
     - 100,506
   * - power at TT
     - 71.18 mW
     - 71.15 mW

The worst drop now lies on the lane memories' own supply bars, each taken at
2.5 mW, and no longer at clock buffers. Power and IR drop rest on the
memories' typical view and are estimates.

Not run or not checked
======================

The drop estimate above was made with OpenROAD's own analysis and default
activity, to judge the change before the run finished. Only sign-off's figures
are the result.
