===========================
r18: the release 1.1.1 ECO
===========================

r18 ran the release 1.1.1 ECO (``make eco-1-1-1-all``) on the signed-off
release 1.1 database of r16, in a checkout whose build folder is r16's. The
start database was a copy of r16's ``build/eco/repair.odb``, named on the
command line (``ECO_1_1_1_START``) so that no stage of releases 1.0.1 and 1.1
could run again. The ECO steps ran at 5 threads, the last stage and the
sign-off at 10 and 12.

Netlist patch
=============

The patched RTL (releases 1.1 and 1.1.1 applied in turn) was synthesized with
the frozen flow's synthesis: 86,372 cells against 87,039 for release 1.1.
The frozen side of the comparison is the release 1.1 database's own netlist
(``eco/dump_verilog.py``). Outside the register block that database keeps the
gates of release 1.0.1, which the release 1.1 synthesis does not match gate
for gate, and the first attempt stopped on it::

   database endpoints unlike the frozen synthesis  8989
   the database does not match the frozen netlist, so its nets cannot be matched

With the database's own netlist (``build/eco_1_1_1/reports/cones.txt``)::

   endpoints (register inputs and outputs)         frozen 30888, patched 30780, database 30888
   database endpoints unlike the frozen synthesis  0
   patched endpoints of another structure          8449
     of another function in simulation             0 (0 outside u_regs.)
   changed endpoints                               16
   new endpoints                                   310
   removed endpoints                               418

The 16 changed registers are bits of ``rdata``. The 155 new ones are the 34
count bits, the 68 synchronizer stages, the 34 last samples and the 19 flags.
The 209 removed ones are the release 1.1 flags, clear toggles, acknowledges,
waiting flags and their synchronizers.

The placement step then stopped with ``invalid command name "NULL"``: the
cone patch listed removed flops among the clock peers of the new flops.
eco/cone_patch.py now leaves removed registers out of the peers. On release
1.1's inputs it writes a byte-identical patch, so release 1.1 still builds as
before.

Cell count
==========

The first full attempt added 566 patch cells, 109 of them inverters between
flops, and its func-mode repair added 57 buffers, 623 against the goal of 600.
The scan flops have only QN, so every flop that loads from another flop's
output needs an inverter unless it stores the inverse. The synchronizer now
holds its first stage inverted (``hre_sync``, ``INVERTED_STAGES``) and the last
sample is held inverted, with the same function at the outputs. The patch fell
to 481 cells.

.. list-table:: Cells of the ECO
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Nets routed again
   * - netlist patch (155 SDFHx1 scan flops, 35 inverters, 291 other gates)
     - 481
     - 777
     - 775 (690 changed at placement)
   * - func-mode repair (26 BUFx2, 3 BUFx4f, 1 BUFx6f, 1 BUFx3, 1 BUFx2 L)
     - 32
     - 0
     - 142, with the shift-mode repair
   * - shift-mode repair
     - 1
     - 0
     -
   * - hold stage (13 clock leaf buffers, 9 hold buffers)
     - 22
     - 0
     - 50

The 777 removed cells are the 209 flops and 568 cells that nothing read once
they were gone: 243 cells of the release 1.1 patch, 253 gates of the 1.0.1
synthesis, 62 hold buffers and 3 repair buffers of release 1.0.1 on the
removed paths, and 7 clock leaf buffers (5 of clk_fab, 2 of clk_link) whose
every sink was a removed flop. The new flops joined scan chains 27, 29
and 30 (clk_link, 2, 3 and 29 new) and 31 (clk_fab, 121 new), which now hold
551, 552, 502 and 305 flops. Every new cell lies within 7.5 um of the mean of
its connections (1.5 um on average), with every start cell locked.

First sign-off
==============

``signoff run signoff/queenfish_hre_1_1_1.toml`` on the repaired database
failed two checks::

   fail hold/func/FF: -0.003444 ns (at least 0), u_reset_fab.reset_n_synced$_DFF_P_/QN to u_regs.core_flags[2]$_SDFF_PP0_/D; 2 of 28931 endpoints miss
   fail slew/func/TT: 116.41 ps (at most 60), u_regs.u_event_sync.stage1[16]$_DFF_P_/CLK; 73 of 14226 pins over

The hold path runs through the shared gate that forms the clk_core flags'
reset from the core and fab resets. The patch took loads off it, so it got
faster, and the repair step does not touch start nets. The slew came from the
placement step, which hangs each new flop on the clock net of its nearest
peer: 73 new flops landed on one clk_fab leaf (clknet_leaf_19_clk_fab). Every
other check passed, the frozen check and the goals included (514 cells added,
777 removed, 0 resized, 0 moved).

A stage of its own (``eco/hold.tcl``, ``build/eco_1_1_1/hold.odb``) now gives
the new flops of each leaf a leaf buffer of their own, a sibling of the old
leaf fed from the same parent net (13 buffers, BUFx8 as the leaves), and puts
BUFx2 cells in front of each endpoint within 5 ps of a hold miss at FF in func
mode, timed with the fast corner alone as sign-off times it. It routes their
nets after a whole global route. The new leaf nets have no parasitics in that
session, so the first pass timed them as ideal wires and buffered 9 endpoints
(the two flags and seven scan inputs), one buffer each. The second sign-off,
stopped after its slack check, missed hold on five scan and synchronizer
inputs of new flops (-21.7 ps at FF on ``u_regs.event_gray_seen_n[13]/SI``),
since the real leaves clock the new flops later than ideal wires do. A second
pass of the same script on the first pass's own extraction
(``build/eco_1_1_1/hold_extracted.odb``) buffers the endpoints that are still
short, one BUFx2 for every 8 ps. The first pass of this run was made before
the script took its input and output names from the environment and its
buffer count from the shortfall, and its stamp was written again by hand in
this build so that it did not run twice. A rebuild runs the final script in
both passes, and its first pass puts two buffers where this run put one (any
endpoint more than 3 ps short), so its cell count can differ by a few from
this run's.

Final sign-off
==============

The second pass added 23 BUFx2 (``reports/hold_extracted.txt``), so the ECO
adds 559 cells in all. ``signoff run signoff/queenfish_hre_1_1_1.toml`` on
its database, at 14 jobs,  gave these lines before the session ended, with gatesim, clocks, sdc,
exceptions, constrained, goals, faults and record still running::

   PASS  frozen       7 of 7 items passed, 657 s
   FAIL  slack        36 of 37 items passed, 1055 s
           fail pending/*: nothing fails under the pending row queenfish_hre_1_1_1:slack: remove the row

Every timing item passed, and the only failure was the pending row that the
earlier run had needed, which was then removed. The worst slack in its
reports, in ps:

.. list-table:: Sign-off slack, ps (hold with 50 ps between the clock pins)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1 (r16)
     - Setup 1.1.1
     - Hold 1.1 (r16)
     - Hold 1.1.1, first sign-off
     - Hold 1.1.1, after the first hold pass
     - Hold 1.1.1, final
   * - func
     - SS
     - +36.2
     - +36.2
     - +24.1
     - +24.2
     - -11.2
     - +25.0
   * - func
     - TT
     - +390.8
     - +390.8
     - +12.5
     - +11.1
     - -17.3
     - +13.7
   * - func
     - FF
     - +516.0
     - +516.1
     - +5.6
     - -3.4
     - -21.7
     - +5.3
   * - shift
     - SS
     - +6,323.6
     - +6,325.8
     - +24.1
     - +24.2
     - -11.2
     - +25.0
   * - shift
     - TT
     - +6,397.2
     - +6,398.4
     - +12.5
     - +11.1
     - -17.3
     - +13.7
   * - shift
     - FF
     - +6,443.0
     - +6,444.0
     - +5.2
     - +4.6
     - -21.7
     - +5.3

The setup column of 1.1.1 is the first sign-off's. On the final database the
scan shift check traced and shifted all 32 chains (14,226 flops) clean, also
with each clock pin 50 ps late, and check_shares gave a hold-buffer share of
3.21% and an SLVT share of 10.37%.

Power on the sign-off workload at TT (mW), from the first sign-off of each:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.0.1 (r14's database)
     - 1.1 (r16)
     - 1.1.1 (r18, first sign-off)
   * - total (power_mw)
     - 71.09
     - 71.16
     - 71.11
   * - clock
     - 10.12
     - 10.13
     - 10.11
   * - sequential
     - 13.55
     - 13.59
     - 13.57
   * - combinational
     - 7.36
     - 7.37
     - 7.37
   * - macro
     - 40.05
     - 40.06
     - 40.06
   * - leakage
     - 1.61
     - 1.61
     - 1.61
   * - internal
     - 32.68
     - 32.73
     - 32.69
   * - switching
     - 9.29
     - 9.31
     - 9.30

Every other check of the first sign-off passed: lock, size, structure,
design, bench, equiv, coverage, frozen (514 added, 777 removed, 0 resized, 0
moved, 1,720 nets rerouted), placement, grid, LVS, crossings, power, macros,
parasitics, electrical, corners, IR drop (0.95%), rtl, gatesim, routing, DRC,
mutants (28 of 30, 20 of 20), exceptions, constrained, sdc, goals
(cells_added 514 of 600, cells_moved 0) and faults. On the first hold pass's
database the scan shift check traced and shifted all 32 chains (14,226
flops) clean, also with each clock pin 50 ps late, check_shares gave a
hold-buffer share of 3.21% and an SLVT share of 10.38%, the four-state reset
run passed, and ``verify.txt`` matched all 30,780 endpoints (30,620 in
structure, 160 by proof).

Bench and mutants
=================

The release 1.1.1 bench passes all twelve runs on the 1.1.1 RTL (22 s) and
fails ahb, reset_core and reset_link on the RTL of releases 1.1 and 1.0.1
(``make eco-1-1-1-bench-frozen`` passed). Its flag sweep makes 1,956 trials
and 728,121 bit reads; on release 1.1 it finds 3,448 kept events cleared, and
the E1 case reads 0 all 31 times.

The mutant draws drew no line of the new flag logic, so six mutants of it were
planted by hand and run through ahb and the three reset runs:

.. list-table:: Planted mutants of the flag logic
   :header-rows: 1

   * - Mutant
     - Outcome
   * - arrival from the low count bits only
     - caught (ahb, reset_core, reset_link)
   * - clear wins over an arrival in the same cycle
     - caught (ahb, reset_core, reset_link)
   * - flags kept through the fab reset
     - caught (reset_fab)
   * - FLAGS.rx_overrun set by rx_occupied arrivals
     - caught (all four)
   * - Gray count stepping the other way round
     - equivalent: still one bit a step
   * - read value without the arrival term
     - survives: a flag is then read one clk_fab cycle later, which breaks
       the 10 ns bound only when a first synchronizer stage resolves late,
       and RTL simulation never does

Picture
=======

r18_eco_layout.png shows the first hold pass's database (the second adds 23 buffers beside existing flops) with the added cells
in red and the removed ones in blue. The removed logic sat under the AHB pins
at the north edge, and the new flops and leaf buffers lie beside it and along
the path to the link ports' register copies.

What was not run
================

check_clocks and the slack report on the final database, the release bars and
``make views-1-1-1 check-views-1-1-1``. The ECO ran in r16's build with its
start named on the command line, not inside one ``make signoff`` from an empty
folder, and its timing reports of the last stage were not gathered.

