=================================================
r20: release 1.2 with the fold latency change
=================================================

r19 laid out release 1.2 with a fold latency to the parent send of 93
clk_core cycles for a non-root node with four children, against the
specification's 70. The combine now takes the adder's sum straight back as an
operand and reads each child word while the add before it is in the adder
(specification, Fold latency). With the same adds in the same order, the bench
gives 48, 68 and 83 cycles with none, four and seven children, where r19's RTL
gave 53, 93 and 123.

r20 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of
the project with an empty build folder. It started at commit 20227d2. The clone
took later commits before the stages that they touched had run, and the
stamps, which hash the content of each stage's inputs, rerun a stage only when
its inputs change. The schedule stage and the skew stages were rerun after
fixes to their scripts, as told below, and the run ended at commit bce0666 with
SIGNOFF PASS. The picture of its final database is runs/r20_layout.png.

Bench and sign-off checks of the RTL
====================================

All twelve bench runs pass, and so do the unit benches, among them the
combine's extended bench (design review, Fold latency change). The fold change
moved the gather-on pass from 18,076 to 18,080 cycles, against its ceiling of
18,400. The mutant draw aimed at the repairs (signoff/queenfish_hre_repairs.toml)
catches 29 of 30, and 19 of 20 in control, on this RTL::

   PASS  mutants      5 of 5 items passed, 258 s
     note: survivor 9 (all): rtl/hre_clock_gate.sv:10: link[0].u_fifo.u_read_pointer_sync.clock
           inverted at pin CLK of link[2].u_fifo.u_write_gate.u_icg
     note: survivor 91 (control): rtl/hre_combine.sv:914: u_combine.drop[8] stuck at 0 in
           'if (reset) begin', in the logic of u_combine.remaining

Survivor 9 is r19's. Survivor 91 is equivalent by reasoning (tb/README.rst):
the next fold start loads the mask again before the ID can request a child read.

Stages
======

.. list-table:: Stages of r19 and r20 (12 threads)
   :header-rows: 1

   * - Stage
     - r19
     - r20
   * - synthesis
     - 88,873 cells, 14,375.7 um2
     - 88,655 cells, 14,342.4 um2
   * - utilization at the floorplan (check_shares)
     - 55.09%
     - 54.97%
   * - detail, clk_core with ideal clocks
     - +11.1 ps
     - -3.8 ps (18 endpoints in the multiplier lanes)
   * - cts
     - +21.6 ps
     - +20.3 ps
   * - groute
     - +21.1 ps, overflow 0, 890,351 um
     - +19.1 ps, overflow 0, 896,958 um
   * - droute
     - 0 violations, 726,779 um, 1,130,159 vias
     - 0 violations, 730,544 um, 1,124,570 vias
   * - trim
     - 217 hold buffers
     - 225 hold buffers, 51 violations left
   * - schedule, first attempt
     - 15 and about 1,780 hold buffers in rounds 1 and 2, 0 violations
     - 22 and 1,835 hold buffers in rounds 1 and 2, 4,137 violations left

The synthesis of the new RTL came out 33 um2 smaller, so the floorplan is back
inside check_shares' band, and that row left signoff/pending.

Faults of the flow
==================

The trim stage stopped in its ECO route::

   [ERROR DRT-1231] Pin lane\[0\].u_lane.address\[0\]\[6\]$_DFF_P_/SI does not have access point
   Error: trim.tcl, 110 DRT-1231

The eco and skew stages already routed through the retry that rips up the
nets of such a cell and routes again (r19). trim and schedule now do the same,
and the run resumed from trim. The retry routed trim, but the router then kept
51 violations (shorts and end-of-line spacing on M2 between new hold-buffer
nets and old wires) through every later pass. The first round of schedule
routed them clean.

The second round of schedule needed three retries (link[5].u_port.entry_tag[0][0],
u_intake.gather_a[186] and link[5].u_port.entry_data[0][0]) and then left
4,137 violations, 2,307 of them within 20 um of the left edge between
y = 90 and 120 um, where the macros' pins are::

   1503 violation type: Lef58EolKeepOut
   1310 violation type: Short
    754 violation type: Metal Spacing
    265 violation type: Lef58SpacingEndOfLine
   detailed routing left 4137 violations

Its hold repair had added 1,835 buffers, where the first round added 22. Since
r19, rounds after the first estimate parasitics from placement to avoid
RSZ-0074, and that estimate also served the hold repair. On r20's trim
database, a session that estimates from placement, repairs slew and then
repairs hold finds 1,850 hold endpoints and grows the cell area by 0.8%. The
same session with the trim extraction read again before the hold repair finds
22 and adds 22 buffers (area +0.0%). The schedule stage now reads the last
extraction again after repair_design, and r20 was stopped in its third round
and restarted from schedule.

droute reported one violation left although its last pass ended clean. The
router's fifth-pass report (``-drc_report_iter_step 5``) stores its markers in
a category of its own, "DRC - iter 5", which every later database carries::

   category DRC - iter 5 count 1
     sub Metal Spacing 1
   category DRC count 0

skew_hold, which stops on any marker, now drops those categories before it
counts.

r19's sign-off passed shift-mode hold at FF by only 1.9 ps, on scan_in[16],
where the skew_hold session had repaired to its 10 ps margin, because sign-off
picks the port budgets' reference register on its own extraction. skew_hold now asks 25 ps more hold of every
scan input. Tried on r19's skew_route database, it repaired 26 scan-input
endpoints with 57 buffers.

In the restarted stage the first round added 22 hold buffers as before, and
the second round found 2 hold endpoints and added 2 buffers. The extraction
read again names the nets that the round's edits reconnected, which it no
longer fits::

   [WARNING STA-1651] build/flow/results/schedule_round.spef line 6331713,
   link\[1\].u_fifo.u_write_gate.u_icg not connected to net memory_tap_6_net.

So those few clock nets are timed without their extracted wires in the hold
repair. The round's own extraction and the later stages time them again.

The restarted stage finished in 35 minutes with no retry. Both rounds routed
clean (the one marker counted is droute's fifth-pass category), and every
memory clock group ended within 11.5 ps of its schedule::

   memory clocks after round 2, extracted
     lane_bank_write  worst error   6.6 ps
     lane_bank_read   worst error   2.3 ps
     fifo_write       worst error  11.5 ps
     fifo_read        worst error  10.5 ps
     child_write      worst error   4.8 ps
     child_read       worst error   8.0 ps
   schedule: 0 groups outside 20.0 ps after 2 rounds of edits

Skew stages and the first sign-off
==================================

The eco stage added 331 hold buffers for shift mode and routed clean with no
retry (r19: 555 buffers and two retries). The next session resumed the run at
skew_func. skew_func, skew_shift and skew_hold added 204, 269 and 47 hold
buffers, and each routed clean. Sign-off then failed on shift-mode hold alone::

   FAIL  slack        33 of 36 items passed, 536 s
     fail hold/shift/SS: -0.003345 ns (at least 0), scan_in[17] to lane[0].u_lane.u_adder.sum[53]$_SDFF_PP1_/SI
     fail hold/shift/TT: -0.012337 ns (at least 0), scan_in[17] to lane[0].u_lane.u_adder.sum[53]$_SDFF_PP1_/SI
     fail hold/shift/FF: -0.017409 ns (at least 0), scan_in[17] to lane[0].u_lane.u_adder.sum[53]$_SDFF_PP1_/SI; 2 of 15309 endpoints miss
   SIGNOFF FAIL queenfish_hre (not signed off): 28 passed; failed: slack

The project's check_clocks failed on the two register groups of the schedule::

   FAIL lane_bank_inputs arrivals within 20 ps of 320.0 ps (worst 30.2 ps)
   FAIL lane_loop arrivals within 20 ps of 320.0 ps (worst 31.8 ps)

Every other check passed: setup at SS +15.0 ps, functional hold +25.1 ps at
SS, DRC, LVS, IR drop, the goals, and a hold-buffer share of 3.22%.

Registers behind clock gates untimed in shift mode
--------------------------------------------------

The skew_hold session had repaired every endpoint it saw to +10 ps, and the
slack report, which reads the kit's libraries as the flow does, gave shift-mode
hold at FF as +9.8 ps. The two sessions picked reference registers for the
port budgets whose arrivals differ by 0.8 ps (u_combine.value[9][30] against
u_child.u_write_toggle_sync.stage1[17]), so the pick was not the cause. In the
flow's session the failing endpoint had no clock at all::

   Endpoint: lane[0].u_lane.u_adder.sum[53]$_SDFF_PP1_
             (rising edge-triggered flip-flop)
   Path Group: unconstrained

The kit's ICG cells put the condition (ENA) + (!ENA * SE) on their CLK to GCLK
arc, and OpenSTA passes no rising edge through the gate while SE is held at 1,
which shift mode does. Sign-off times from copies of the libraries without that
line. Every register behind a clock gate was therefore untimed in the flow's
shift sessions, and the port paths into lane[0]'s adder were the ones left
short. The misses of r13 (scan_in[15]) and r19 (scan_in[16] at +1.9 ps) lie
on the same lane registers, so the 25 ps scan-input margin that skew_hold had
taken for a difference in the pick is gone. With the copies, the slack report
on the same database gives sign-off's figure::

   slack shift  fast   clk_scan   hold        -17.4        -31.1        2

The skew stages and the slack report now read copies of the sequential
libraries without the condition (flow/icg_liberty.tcl). The stages before them
still read the kit's libraries.

An early register group
-----------------------

The lane registers of the schedule sit behind each lane's pipeline gate.
lane[0]'s gate hangs higher in the tree than lane[1]'s, and its 489 registers
arrived at 288.2 to 313.5 ps at SS against the scheduled 320 ps, where
lane[1]'s arrived at 311.1 to 321.9 ps. The schedule stage judges the memory
clocks alone, so nothing corrected this. skew_func now puts a delay buffer
(BUFx2_ASAP7_75t_L) in front of any gate whose scheduled registers lie more
than 20 ps off, where that brings the worst of them nearer. Tried on the final
database with sign-off's parasitics, it moved lane[0]'s registers by 22 ps at
SS (310.4 to 335.8 ps), left setup at SS at +15.0 ps, and took functional hold
from +25.1 to +6.5 ps at SS and from +7.6 to 0.0 ps at FF, which skew_func's
hold repair then restores.

Second pass of the skew stages
==============================

The run was restarted from skew_func with both changes. skew_func added the
delay buffer in front of lane[0].u_lane.u_pipeline_gate.u_icg and 347 hold
buffers (204 before), with setup at SS still +15.0 ps. skew_shift, which now
times the gated registers, found 155 endpoints and added 31 buffers (269
before).

skew_route routed clean, and skew_hold found no endpoint below zero and 10
below its 10 ps margin (worst +4.4 ps), which it repaired with 7 buffers. The
endpoints behind lane[0]'s pipeline gate now show among its worst::

   u_combine.remaining[11][3]$_DFFE_PP_/SI           250.88  255.31    4.43 (MET)
   lane[0].u_mul.stage1_rows[131]$_DFF_P_/SI          243.16  251.43    8.26 (MET)
   lane[0].u_lane.u_adder.sum[6]$_SDFF_PP0_/SI        183.52  192.32    8.81 (MET)

Second sign-off
===============

The second sign-off, at commit bce0666, passed::

   PASS  slack        36 of 36 items passed, 564 s
   PASS  clocks       16 of 16 items passed, 1428 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS queenfish_hre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project script passed: the scan shift through all 32 chains (also with
each clock pin 50 ps late), check_clocks at both corners, check_shares and the
four-state simulation. The clock checks of the lane groups at SS::

   PASS lane_bank_inputs arrivals within 20 ps of 320.0 ps (worst 13.7 ps)
   PASS lane_loop arrivals within 20 ps of 320.0 ps (worst 19.0 ps)
   PASS clk_core skew 30.0 ps over 9584 sinks (limit 80 ps)
   PASS hold-buffer share 3.27% (limit under 8%)

.. list-table:: First and second sign-off of r20
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - setup, func SS
     - +15.0 ps
     - +15.0 ps
   * - hold, func SS / TT / FF
     - +25.1 / not noted / +7.6 ps
     - +24.2 / +16.0 / +5.3 ps
   * - hold, shift SS / TT / FF
     - -3.3 / -12.3 / -17.4 ps
     - +24.2 / +16.0 / +8.8 ps
   * - lane_loop, worst error at SS
     - 31.8 ps
     - 19.0 ps
   * - lane_bank_inputs, worst error at SS
     - 30.2 ps
     - 13.7 ps
   * - clk_core skew (check_clocks)
     - 49.1 ps
     - 30.0 ps
   * - latest clk_core arrival at SS
     - 337.3 ps
     - 339.0 ps
   * - hold buffers, share
     - 5,980, 3.22%
     - 6,075, 3.27%
   * - power at TT
     - 71.16 mW
     - 71.18 mW

The hold buffers are those named hold<N> (6,072) and the three named
hold_scan_in_<N> of the skew_hold stage. The share answers the hold-buffer
target on release 1.2's final database.

Static IR drop is 0.91% on VDD and 1.00% on VSS (7.006 mV at memory_tap_4,
60.561, 106.38 um). Sign-off passes it against the whole 2%, but the VSS
figure is 0.006 mV over the block's 1% share (specification, Power grid), so
the integration notes report that miss to the top level. No repair was tried.

lane_loop passes by 1.0 ps. The lane[0] registers now span 310 to 339 ps,
so a further move of the gate would not bring them closer. The spread behind
one gate (about 25 ps) is what is left, and the clock stage would have to
balance it. Not run at that commit: the release bars, the views and their
read-back, which follow below.

Release bars and views
======================

With the figures of the second sign-off in runs/signoff.csv, the release bars
passed at commit d47b35c::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS queenfish_hre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views check-views`` then failed on one figure::

   shift  slow   clk_scan   hold         31.4       24.2     +7.2
   FAIL shift slow clk_scan hold differs by +7.2 ps (at most 5 ps)

The timing models had been written from the kit's libraries, so their
shift-mode arcs left out the registers behind clock gates, as the flow's
sessions had. write_views and check_views now read the same Liberty copies as
the skew stages, and at commit 99ce8e3 the read-back passed with every figure
within 0.1 ps (18 worst slacks, 0 over 5.0 ps; 24 clock tree path figures,
0 over 0.1 ps).

Not run
=======

No single uninterrupted ``make signoff`` of the final commit has been made.
r20 crossed three sessions, and its schedule and skew stages were rerun after
changes to their scripts. The stamps rerun every stage whose inputs changed.
