==================
Queenfish-HRE runs
==================

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01 (three lanes)
     - 5db6eee with LANES = 3
     - synthesis
     - not timed
     - 
     - 
     - 
     - 
     - 12,326.9
   * - r02 (two lanes)
     - 5db6eee
     - synthesis
     - not timed
     - 
     - 
     - 
     - 
     - 10,914.3
   * - r03
     - a1e73f6
     - timing-driven global placement; stitching failed
     - -102.0
     - -11,890.7
     - not run
     - not run
     - not run
     - 12,073.6
   * - r04
     - a1e73f6
     - wire-length placement, repair_design
     - -442.3
     - -142,449.6
     - not run
     - not run
     - not run
     - 
   * - r05
     - 0100b4f
     - global placement and stitching (CI flow)
     - -25.4
     - -133.8
     - not run
     - not run
     - not run
     - 

   * - r06
     - 7f75723
     - clock trees, five versions (E kept)
     - +19.5 (after the tree)
     - 0
     - +4.0 at FF
     - 
     - 
     - 
   * - r07
     - 7f75723
     - detailed routing, 64 passes; database lost at fill
     - +7.4 (global route)
     - 0
     - 
     - 0
     - 149 router violations
     - 13,271.8
   * - r08 (trial)
     - 57ad75f, eight router passes
     - detailed routing and fill
     - not extracted
     - 
     - 
     - 0
     - 984 router violations
     - 13,271.8 before fill

   * - r09
     - 7006e6f
     - detailed routing, fill, GDS, whole sign-off
     - +1.7 (extracted, SS)
     - 0
     - -55.0 in shift mode at SS
     - 0
     - 0 router, 0 DRC
     - 13,114.1
   * - r10
     - 005a267
     - shift-hold ECO, then clock trim; whole sign-off
     - +1.5 (extracted, SS)
     - 0
     - -2.4 in shift mode at FF
     - 
     - 0 router, 0 DRC
     - 13,157.1
   * - r11
     - d12d6a4
     - clock trim, then shift-hold ECO; whole sign-off (SIGNOFF OPEN, rtl only)
     - +1.4 (extracted, SS)
     - 0
     - +4.8 at FF
     - 
     - 0 router, 0 DRC
     - 13,180.9
   * - r12 (release run)
     - 5c78eb0 to f13dfc4 (flow of f13dfc4)
     - clean rebuild with the schedule stage, whole sign-off (SIGNOFF PASS)
     - +36.2 (extracted, SS)
     - 0
     - +3.4 at FF
     - 0
     - 0 router, 0 DRC
     - 13,275.6
   * - r13
     - ec2343e
     - r12's database with the four clock pin skew stages, whole sign-off (SIGNOFF PASS)
     - +36.2 (extracted, SS)
     - 0
     - +8.2 at FF, with 50 ps between the clock pins
     - 0
     - 0 router, 0 DRC
     - 13,326
   * - r14 (release run of 1.0.1)
     - b6676bf
     - clean rebuild from an empty build folder, whole sign-off (SIGNOFF PASS), release bars (SIGNOFF PASS), views and read-back
     - +36.2 (extracted, SS)
     - 0
     - +8.2 at FF, with 50 ps between the clock pins
     - 0
     - 0 router, 0 DRC
     - 13,326
   * - r15 (release 1.1 ECO trial)
     - 7a508f1 with the ECO scripts of this record
     - netlist patch, placement and detailed routing of the release 1.1 patch on a copy of the 1.0.1 rebuild's droute database
     - not timed
     - 
     - not repaired
     - 
     - 0 router
     - 
   * - r16 (release 1.1 ECO)
     - ae78e74
     - ECO on r14's database, whole sign-off (SIGNOFF PASS), release bars (SIGNOFF PASS), views and read-back
     - +36.2 (extracted, SS)
     - 0
     - +5.2 in shift mode at FF, with 50 ps between the clock pins
     - 0
     - 0 router, 0 DRC
     - 13,364.8
   * - r17 (clean run of 045b170)
     - 045b170
     - synthesis through trim from an empty build folder at 10 threads, stopped in the schedule stage after 4 h 37 min; every finished stage matches r14
     - 
     - 
     - 
     - 0
     - 
     - 
   * - r18 (release 1.1.1 ECO)
     - this record's commit
     - ECO on r16's database; first sign-off FAIL (hold -3.4 ps at FF, clock slew 116.4 ps), second FAIL (hold -21.7 ps at FF); the final database passed every check that finished, clocks unfinished
     - +36.2 (extracted, SS)
     - 0
     - +5.3 at FF in both modes
     - 0
     - 0 router, 0 DRC
     - 13,332.5
   * - r19 (release 1.2 before the fold latency change)
     - 60dc706
     - new layout of the repaired RTL from an empty build folder at 12 threads, to gds; sign-off without --record: every check passed except goals (fold latency 93 against 70, open) and record (not recorded)
     - +34.3 (sign-off, SS)
     - 0
     - +1.9 (shift, FF); hold share 4.27%
     - 0
     - 0
     - 13,700.2 (sign-off)

   * - r20 (release 1.2)
     - 20227d2 to bce0666
     - make signoff from an empty build folder at 12 threads; schedule restarted once with its hold repair on the extraction; first sign-off failed on shift-mode hold into lane[0] (-17.4 ps at FF, registers behind clock gates untimed in the flow) and check_clocks on lane_loop (31.8 ps early); skew stages rerun from skew_func with the Liberty copies and a delay buffer before lane[0]'s pipeline gate; SIGNOFF PASS, every project script passing
     - +15.0 (sign-off, SS)
     - 0
     - +5.3 func FF, +8.8 shift FF (sign-off); 6,075 hold buffers, 3.27%
     - 0
     - 0 (sign-off DRC and routing)
     - 13,558.2 at sign-off
   * - r21 (release 1.2)
     - 222a65d to 874e22d
     - one uninterrupted make signoff from an empty build folder at 12 threads, memory taps placed toward their gates; SIGNOFF PASS, every project script passing; IR drop 0.68% VDD, 0.65% VSS
     - +12.4 (sign-off, SS)
     - 0
     - +7.3 func FF, +10.0 shift FF (sign-off); 6,061 hold buffers, 3.26%
     - 0
     - 0 (sign-off DRC and routing)
     - 13,555.9 at sign-off

Records: r01_trial_synthesis.rst (r01, r02), r03_placement.rst (r03, r04),
r06_clock_tree.rst (r06), r07_route.rst (r07), r08_trial_route.rst (r08,
with its picture), r09_route.rst (r09), r10_eco.rst (r10, r11), r12_closure.rst
and r12_views.rst (r12, with its picture), r13_pin_skew.rst (r13, with its
picture), r14_rebuild.rst (r14), r15_eco_trial.rst (r15), r16_eco.rst (r16, with its picture), r17_clean_run.rst (r17), r18_eco.rst (r18, with its picture), r19_release_1_2.rst (r19, with its picture), r20_release_1_2.rst (r20), r21_release_1_2.rst (r21, with its picture). r05 is the CI flow of its commit.
