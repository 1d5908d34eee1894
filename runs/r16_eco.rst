==========================
r16: the release 1.1 ECO
==========================

r16 ran the release 1.1 ECO (``make signoff-eco``, at 8 threads) on the
signed-off release 1.0.1 database of the clean rebuild r14, in a checkout of
commit ae78e74 whose build folder is a copy of r14's. Every 1.0.1 stage was up
to date by its stamps, so the ECO started from r14's final database. The same
build then ran ``make signoff-1-0-1``, the other half of ``make signoff``, at
6 threads.

Netlist patch
=============

The patched RTL was synthesized with the frozen flow's synthesis, and the
fan-in cones of the changed registers in the register block were copied into
the database by register name (``build/eco/reports/cones.txt``)::

   endpoints (register inputs and outputs)         frozen 30736, patched 30888, database 30736
   patched endpoints of another structure          8970
     of another function in simulation             19 (0 outside u_regs.)
   changed endpoints                               35
   new endpoints                                   152

The changed registers are the 19 request toggles (``link_clear_toggle``) and
16 bits of ``rdata``. The new ones are the 76 flops of the acknowledge
synchronizer (``u_clear_acknowledge_sync``), ``clear_acknowledged`` and
``clear_waiting``. After the repairs, every one of the 30,888 endpoints of the
database matched the patched synthesis, 30,661 in structure and 227 by proof
(``verify.txt``: VERIFY PASS).

The 76 new flops joined scan chain 31 (clk_fab), which now holds 317 flops,
each unit of a synchronizer kept together so that no chain ends on a first
stage. Every new cell lies within 14.2 um of the mean of its connections
(2.6 um on average), with every start cell locked.

.. list-table:: Cells of the ECO
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Nets routed again
   * - netlist patch (76 SDFHx1 scan flops, 79 inverters, 170 other gates)
     - 325
     - 113
     - 543 (479 changed at placement)
   * - func-mode repair (8 BUFx2, 1 BUFx4f, 1 BUFx6f)
     - 10
     - 0
     - 56, with the shift-mode repair
   * - shift-mode repair
     - 0
     - 0
     -

The func-mode repair sized one start inverter (``_111527_``, a load on a
changed net) from INVx1 to INVx2. The repair script sizes every start cell
back after the repair, and the start cells stay locked, so none moved.

Open nets in the first attempt
==============================

The first attempt, with the ECO scripts of commit 53a8b4d, routed 543 nets with 0 router
violations, but sign-off found the new nets open::

   fail opens: 348 of 100539 nets open: eco_012198 (hold9895/A on M1 at 82.171 200.538 um does not reach eco_inv_u_regs.u_clear_acknowledge_sync.stage1_9/A), ...
   fail FF: 348 of 100528 loaded nets have no or partial parasitics (unrouted or open?)

The incremental global router sees only the edits of its own session. The
patch and the repair buffers come from earlier sessions, so the 325 nets of
the patch and the 23 of the repair had no routing guides, and detailed routing
skipped them. The 218 rerouted nets that had wires before kept their old
guides and were routed. The reroute now runs a whole global route (about 10 s)
before detailed routing, which keeps the wires that a net already has, and
stops if any net of two or more pins is left without wires. That check reports
325 open nets on the first attempt's route database and none on the 1.0.1
database. The first attempt's timing was optimistic for the same reason, and
its repair added 23 buffers where the second added 10.

Timing before and after
=======================

Project timing (``eco/timing.tcl``, one mode and corner a session, on the
ECO's own extraction, with the 50 ps clock pin skew), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - SS
     - +36.2
     - +36.2
     - +27.1
     - +24.1
   * - func
     - FF
     - +516.0
     - +516.0
     - +8.2
     - +5.6
   * - shift
     - SS
     - +6,323.9
     - +6,323.1
     - +30.8
     - +24.1
   * - shift
     - FF
     - +6,442.5
     - +6,442.7
     - +9.8
     - +5.6

The new flops have at least 407.6 ps of setup slack and 12.0 ps of hold slack.
Their clock arrives at 319.1 to 334.6 ps at SS. The clk_fab tree now has 317
sinks, and its spread at SS rose from 9.4 to 15.6 ps.

Mutants of the register-block draw
==================================

signoff/queenfish_hre_1_1_regs.toml draws mutants with the unchanged modules
without array ports kept out. Before this run, its seeds 2 and 3 caught 23
and 25 of 30, with survivors in the combine and intake. The bench now checks
the holding register's round robin over stalled bursts on the parent port
(nonroot), partials that cancel so that the combine's adder normalizes from
every byte, a broadcast on a child link that still owes a partial (tree), and
every ID run back to back (parity). Each new check was seen to fail with its
mutant planted by hand. Both seeds then caught 28 of 30, and 19 of 20 in
control logic (``--only mutants --seed 2`` and ``--seed 3``, before r16).

.. list-table:: Survivors left in the seeds 2 and 3 draws
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``u_combine.fold_done``, rid compare stuck at 1
     - Only one fold runs at a time, and the next set reaches FOLD after the
       last add's sum has come out.
   * - ``u_intake.next_last`` set after a discard
     - run cannot rise while the drain is pending, and the copy forms
       next_last again before any site starts.
   * - ``u_combine.remaining`` updated on a broadcast read
     - The bit is already 0 in WAIT_BCAST.
   * - ``u_intake.copy_config`` following IDCFG every cycle
     - IDCFG writes are refused while run is 1, and a partly issued site is
       discarded by the stop.
   * - ``u_combine.child_data`` loaded every cycle
     - No child-buffer read can start between the load and the child add.
   * - child buffer read-toggle synchronizer on the inverted clk_link
     - An entry comes free up to one clk_link cycle sooner, and the interface
       gives no time for that.

The first five rest on reasoning and a planted run that passes, not on a
proof, since the command left them undecided.

Sign-off
========

``make signoff-eco`` ran the whole sign-off of signoff/queenfish_hre_1_1.toml
with the record::

   PASS  frozen       7 of 7 items passed, 571 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS queenfish_hre_1_1: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check's figures: 335 cells added, 113 removed, 0 resized, 0 moved
and 758 nets rerouted, with ports, pins, pin order, outline, placement and
clock tree unchanged apart from the listed exceptions.

.. list-table:: Sign-off slack, release 1.0.1 (r14) and release 1.1 (r16), ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0.1
     - Setup 1.1
     - Hold 1.0.1
     - Hold 1.1
   * - func
     - SS
     - +36.2
     - +36.2
     - +27.1
     - +24.1
   * - func
     - TT
     - +390.8
     - +390.8
     - +17.1
     - +12.5
   * - func
     - FF
     - +516.0
     - +516.0
     - +8.2
     - +5.6
   * - shift
     - SS
     - +6,324.5
     - +6,323.6
     - +27.4
     - +24.1
   * - shift
     - TT
     - +6,397.4
     - +6,397.2
     - +17.1
     - +12.5
   * - shift
     - FF
     - +6,442.8
     - +6,443.0
     - +8.8
     - +5.2

The project's scripts on the ECO database: the scan shift check traced all 32
chains (14,280 flops) and shifted them clean, also with each clock pin 50 ps
late. check_shares gave a hold-buffer share of 3.22% and an SLVT share of
10.35%, and the four-state reset run passed on the patched RTL. check_clocks passed: insertion delay up to 340.1 ps (clk_core) and 334.6 ps
(clk_fab), clk_fab port flops at 318.9 to 332.8 ps, skew 30.7, 15.6 and 32.1 ps,
and every scheduled group within 15.4 ps of its intent.

The release bars then passed on the same build::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS queenfish_hre_1_1: 31 passed; not applicable: antenna, rebuilt, levels

``make views-eco`` and ``make check-views-eco`` wrote the ECO's views in
build/eco/views and read them back: PASS.

In the same build, ``make signoff-1-0-1`` gave SIGNOFF PASS for
``queenfish_hre`` (30 passed, the record check compared) and every project
script passed on release 1.0.1.

Picture
=======

r16_eco_layout.png shows the routed block with the added cells in red and the
removed ones in blue, each drawn 1.5 um wide. All of them lie at the north
edge, around the register block under the AHB pins.

What was not run
================

``make signoff`` did not run from an empty build folder. Its two halves ran on
a copy of r14's build, whose 1.0.1 stages r14 had built from nothing.
