===========================================
r19: release 1.2, repairs and first layout
===========================================

Release 1.2 repairs six faults of release 1.1.1 (design review, D1 to D6) and
one that the review of the repairs found (G1). The RTL of release 1.1.1 is the
frozen RTL with both ECO patches applied, and release 1.2 starts from it. The
block is laid out anew from the repaired RTL, with the frozen outline, pins and
pin order, in one build folder that started empty on a new machine, at 12
threads.

Bench before and after
======================

Each fault has a test in the twelve runs of the bench. The bench of release 1.2
was run on the release 1.1.1 RTL (commit b4a41fe, its own file list) and on the
repaired RTL.

.. list-table:: Bench runs on both RTLs (errors)
   :header-rows: 1

   * - Run
     - Release 1.1.1 RTL
     - Release 1.2 RTL
   * - ahb
     - FAIL (3, INFO.version)
     - PASS
   * - reset_core
     - FAIL (37)
     - PASS
   * - reset_link
     - FAIL (35)
     - PASS
   * - stop
     - FAIL (29)
     - PASS
   * - the other eight
     - PASS
     - PASS

The first error of each test on the release 1.1.1 RTL::

   D1  result rid 3 is c01d000000000000, expected 405e83a4f3cf1322
   D2  rst_core_n across one clk_core edge, phase 1: the ports sent 250 250 250 250 0 244 0 244
       halo words with none queued, expected none
   D2  rst_core_n across 2 clk_core edges, phase 0: FLAGS 00000004 20 clk_core cycles after the
       rise and 00000004 300 cycles later, expected 0
   D2  rst_link_n across one clk_link edge, phase 1: port 1 sent 1 broadcasts after the reset,
       expected none
   D3  partial for rid 9 is 4172bca87c1f261a, expected 4107585a33afd387
   D4  root broadcast held on port 3 while running, register 004 reads 00000001, expected 00000009
   D5  clear run with sites counted and the lanes idle: STATUS reads 03 02 06 06 06 0e 0e 0e after
       the clear, expected stopping (bit 4) in one of them
   D6  site_closed event, phase 0: closed site accepted -2.50 ns from the edge W of the clear,
       FLAGS reads 00000000, expected bits 00000008 kept

G1 was found after the first repairs. Its test fails on the RTL before its
repair (commit c585823) with::

   partial held through a one-edge core reset, phase 0: STATUS 00000001 26 clk_core cycles after
   the rise, with the partial not transferred, expected combine_busy set
   result rid 0 is 4000000000000000, expected 4018000000000000

The first repair of G1 still took a write of run = 1 judged 3.75 ns after a
one-edge core pulse at four of eight phases (8 of 32 trials). Holding
combine_busy through the core side's reset and refusing run while the core
reset holds the STATUS sample closed it, and all 32 trials pass.

The sign-off mutant draw then left link[6].u_port.void_pending stuck at 0 alive
in its control draw: no test cut a halo site short with a core reset on port 6.
A test that does so on all eight ports now fails with that fault on any port.

Figures of the bench on release 1.2: 8,192 sites in 24,577 cycles (99.99%), the
gather-on pass 18,076 cycles, and the fold to the parent send 53 cycles with no
child, 93 with four and 123 with seven, against the target of 70 with four.

Layout
======

The layout run started from an empty build folder on a new machine and
restarted from synthesis each time the RTL changed (G1 and its window). The
stages of the final RTL, at 12 threads:

.. list-table:: Stages of r19 on the final RTL
   :header-rows: 1

   * - Stage
     - Finished
     - Figures
   * - synthesis
     - 06:51
     - 88,873 cells, 14,375.7 um2 (release 1.1.1: 86,372 and 14,174.9)
   * - floorplan to detail
     - 06:56
     - 98,148 instances; clk_core +11.1 ps with ideal clocks; utilization
       54.8% before placement (check_floorplan)
   * - cts
     - 07:08
     - clk_core +21.6 ps
   * - groute
     - 07:19
     - clk_core +21.1 ps, overflow 0 on every layer, 890,351 um
   * - droute
     - 07:45
     - 0 violations, 726,779 um, 1,130,159 vias
   * - trim
     - 08:00
     - 217 hold buffers
   * - schedule
     - 09:12
     - every memory clock group within 10.6 ps of its target after two
       rounds (fifo_read was 57.5 ps late before the first)

The schedule stage first stopped in its second round::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_147099_/Y' and net
   '_079899_' at grid (133665, 180975): found route to 1 pins, expected 10

The first round's incremental routing leaves global routes for the nets it
rerouted only, and the resizer then estimates every net from them. From the
second round on the stage now estimates from placement. The cost is visible:
the second round's hold repair saw 1,515 endpoints (the first saw 15 on the
extraction) and added about 1,780 buffers, 0.8% of the cell area. The
hold-buffer share on the schedule database is 3.81% and SLVT 9.23%. A round
in a session of its own, timed on its own extraction, would avoid the extra
buffers.

The eco stage then lost pin access on a synchronizer flop's scan enable::

   [ERROR DRT-1231] Pin link\[0\].u_fifo.u_committed_sync.stage1\[5\]$_DFF_P_/SE does not
   have access point

The skew stages already route through a retry that rips up the nets of such a
cell and routes again, and the eco stage now does the same. It needed a
second retry, for link[3]'s read pointer synchronizer.

The eco stage added 555 hold buffers for shift mode (308 endpoints) and
skew_func 63 with the clock pin skew, each routed to 0 violations.

check_shares gives 55.09% utilization at the floorplan, outside its band of 53
to 55%, because the frozen outline now holds about 1% more cell area. It stands
in signoff/pending.

Sign-off checks of CI on the final RTL and bench: lock, design, bench (17 of
17), coverage (99.21% of lines, 99.09% of branches) and mutants (28 of 30, and
20 of 20 in control) pass. The two survivors of the whole draw are those of
earlier releases (a normalizer constant bit that no lane add reaches, and a
clock gate's test enable that changes only the power).

Finish and sign-off
===================

The last stages finished in the next session, from the same build folder at
12 threads: skew_shift added 291 hold buffers and left 42 router violations,
which skew_route routed clean, and skew_hold added 3. The gds finished at
11:54.

By then the combine's fold latency change (r20) had been merged, and r19's RTL
was no longer that of the project's head, so `make signoff` was not run on it.
Sign-off ran as ``signoff run signoff/queenfish_hre.toml -j 3`` in a worktree
at commit 60dc706 on this build folder, without ``--record``::

   OPEN  goals        4 of 5 items passed
           fail bench_fold_parent_cycles: 93 (at most 70)
   FAIL  record       16 of 21 items passed
   SIGNOFF FAIL queenfish_hre (not signed off): 28 passed; failed: record; open: goals

.. image:: r19_layout.png
   :width: 45%

Every other check passed, among them lvs, drc, slack, clocks, ir, gatesim,
equiv, crossings and mutants (28 of 30, and 20 of 20 in control). The record
check fails because the run was not recorded. Sign-off's figures:

.. list-table:: Sign-off figures of r19 (ps unless stated)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +34.3 / +326.4 / +500.2
   * - hold slack, func, SS / TT / FF
     - +27.9 / +17.2 / +10.0
   * - hold slack, shift, SS / TT / FF
     - +27.9 / +15.7 / +1.9
   * - clock latency, largest
     - 323.5
   * - clock skew
     - 66.1
   * - port skew
     - 30.3
   * - IR drop
     - 0.92%
   * - power at TT
     - 71.56 mW
   * - placed cells
     - 102,478
   * - DRC, router violations
     - 0, 0

check_shares on the final database gives a hold-buffer share of 4.27% (every
hold<N> and hold_scan_in_<N> buffer) and SLVT 9.19% of instances, with the
utilization at the floorplan 55.09% as before. The other project scripts
(scan shift, clocks, four-state reset, slack report) were not run on r19, nor
were the release bars and the views.

Mutant draw of the repairs
==========================

A second draw, signoff/queenfish_hre_repairs.toml, keeps the unchanged lane
datapath (hre_mul, hre_lane_acc, hre_fp64_add) out, so that its mutants fall in
the repaired modules. It caught 29 of 30, and 20 of 20 in control, among them
mutants of the reset handshake, the closed note in the combine and the send
FIFO pointers. The survivor inverts the clock of link[2]'s send FIFO write
clock gate, which moves its edges by half a clk_core period and shows in
timing only, not in an RTL simulation. Keeping hre_gather out as well still
stops the draw (tool: the mutated netlist's array port fifo_data does not
build, tried again with signoff 1.6d).
