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
took the later commits of the session before each stage that they touched had
run, and the stamps, which hash the content of each stage's inputs, show that
no finished stage's input changed.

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

State at the end of the session
===============================

The eco stage then added 331 hold buffers for shift mode and routed clean
with no retry (r19: 555 buffers and two retries).

r20 was in the skew_func stage when the session ended, and stopping ends the
run. Its build folder keeps every finished stage through eco, and
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the same clone resumes
from skew_func. Not run on r20: skew_func to skew_hold, the gds, the whole sign-off, the
project's own checks on the final database, the release bars and the views.

