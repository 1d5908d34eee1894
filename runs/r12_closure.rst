====================================
r12: closure rebuild and release run
====================================

r12 is one rebuild of the whole block from a clean checkout with an empty
build folder, at 10 threads, followed by the whole sign-off with the release
bars and the project's own checks (``make signoff THREADS=10
SIGNOFF_FLAGS="--release --record"``). It carries every fix that r11's reports
called for. It started on commit 5c78eb0 and stopped twice in the new schedule
stage (below). Each time the stage was fixed and the run went on from that
stage, with every earlier database kept, because the stamps of the stages
before it did not change. The stage that finished is that of commit 06c9a52.

Register names (rtl)
====================

r11's rtl check paired 2,258 registers with nothing. Its points.txt showed why.
The RTL side named the words of each register array (``u_combine.state[15][1]``,
``lane[0].u_lane.address[1][3]``), but the netlist had ``state[0][0..23]`` and
``address[0][0..34]``. The memory passes of synthesis had merged the 16 words
of ``state`` into two of 24 bits and named the flops after the merged word.
flow/synth_names.tcl now maps every register array to flops before synthesis
proper, so each flop keeps the RTL's name. The SRAMs are macro instances, so
no array is a memory. The cheap check ran first, on the synthesized netlist
alone (``signoff run --only rtl`` on a configuration whose database is the
synthesis result):

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Unmatched registers
     - Registers differing
     - rtl check
   * - r11's synthesis
     - 2,250
     - 2,729 of 14,012
     - open (349 s)
   * - with the arrays mapped first
     - 0
     - 0
     - passes (204 s)

Synthesis grew by 1,743 cells (87,048, +0.9% cell area), because the merged
words had shared their write logic.

Clock arrival correlation
=========================

On r11 the clock stage's estimate (M5's values, 0.0193 kohm/um and
0.1716 fF/um) put the mean register arrival 17.1 ps later than sign-off's
extraction. Net by net (report_net on every clock net, estimated and then
extracted), the leaf nets, routed on M2 and M3, carried 0.99 of their
estimated wire capacitance, and the trunk nets, routed on M5 and M6 under the
double-spacing rule, carried 0.74 (986.7 fF of 1,335.2 fF). The wider spacing
takes out much of the coupling that M5's values include. scripts/clock_wire_rc.py
gives the layer shares: the trunk runs 50% on M5 and 40% on M6, which the kit's
layer values weight to 0.0171 kohm/um. The clock stage now estimates clock
wires at 0.0171 kohm/um and 0.147 fF/um, the capacitance that puts the mean
register arrival on the extracted one.

.. list-table:: Estimated minus extracted arrival, at SS (ps)
   :header-rows: 1

   * - Estimate
     - Registers, mean
     - Registers, range
     - Memory clock pins, mean
   * - M5's values (r11 as built)
     - +17.1
     - +2.2 to +25.2
     - +15.3
   * - 0.0171 kohm/um, 0.147 fF/um (on r11)
     - +0.2
     - -9.2 to +7.5
     - +0.7
   * - r12, clock stage (321.4 ps) against its extraction after routing (321.8 ps)
     - -0.4
     - 
     - 

In r12 the clock stage's mean clk_core register arrival was 321.4 ps, and
after detailed routing the extraction gave 321.8 ps, so the trim stage added
no root buffer (r11 had needed one BUFx2 to recover 18 ps).

Skew schedule
=============

In r11 the trim judged each memory clock on the parasitics taken before its
own reroute, and two groups missed after routing (fifo_write 25.3 ps,
fifo_read 21.1 ps). The new schedule stage runs after the trim on the
extraction of the trim's rerouted database. While some memory clock pin is
more than 15 ps from its schedule, it corrects every pin more than 10 ps off,
reroutes, extracts the result in a session of its own and judges again, for up
to three rounds. A delay buffer (about 28 ps) goes in or out only where that
brings the pin nearer. A pin more than 20 ps late has its clock gate sized up
(ICGx3 to ICGx5, then SLVT), and its tap moves to an earlier net only when the
gate is at its largest. Smaller errors are taken by sizing the tap.

The gate was the cause of the latest pin. On r11 the clock gate of link[6]'s
FIFO read clock took 106 ps from its clock input to the macro pin (214.7 to
321.1 ps), and its tap already hung on the root buffer of the clk_link tree,
so there was no earlier net to move it to. Tried on r11's trim database, one
round sized that gate to ICGx5 (321.1 to 301.6 ps) and took out one delay
buffer on link[0]'s write clock (325.2 to 306.6 ps):

.. list-table:: Worst error per group on r11's trim database, extracted (ps)
   :header-rows: 1

   * - Group
     - Before the stage
     - After one round
   * - lane_bank_write
     - 7.9
     - 7.7
   * - lane_bank_read
     - 8.4
     - 8.2
   * - fifo_write
     - 25.2
     - 10.5
   * - fifo_read
     - 21.1
     - 5.7
   * - child_write
     - 10.5
     - 10.5
   * - child_read
     - 12.1
     - 2.7

The release run stopped in this stage twice. First, a tap moved beside a
driver in the top row kept its old row's orientation, and check_placement
failed after fill::

   [WARNING DPL-0006] Site aligned check failed (1).
    memory_tap_17
   [ERROR DPL-0033] detailed placement checks failed.

Placed on a row site, it then overlapped its neighbour, because ``setOrient``
after ``setLocation`` shifts a cell by a row::

   [WARNING DPL-0005] Overlap check failed (1).
    memory_tap_17 (BUFx12_ASAP7_75t_SL) overlaps clk_fab_delay_43752 (BUFx4_ASAP7_75t_L)

The stage now sets the orientation first and puts a moved tap on free sites,
and it sizes the gate before it moves a tap.

In r12 the trim's extraction left lane_bank_read 16.2 ps and fifo_read
30.3 ps off (link[6]'s read clock). One round removed a delay buffer on lane 1's
bank read clock, sized link[6]'s read gate to ICGx5 (330.3 to 314.0 ps),
and sized four taps. Every group was then within 14.0 ps, and the stage
stopped after that round. On sign-off's own parasitics the worst errors at SS
are 13.3 ps (lane_bank_read), 7.5 (lane_bank_write), 10.6 (lane_bank_inputs),
8.8 (lane_loop), 9.3 (fifo_write), 14.5 (fifo_read), 8.0 (child_write) and
0.5 (child_read), against 20 ps (doc/clock_schedule.rst).

Setup margin
============

r11 met clk_core at SS by +1.4 ps on u_combine.drop[3] to
u_combine.holding_mask[14]. The path starts at a scan flop (SDFHx1) that
drives 22 fF at a 284 ps slew, and that flop and the inverter behind it take
308 ps of the path. The flop cannot be sized (the scan flops are kept out of
the resizer's cells), and no repair buffers a path that still meets, so the
path kept the slack it had after global routing. The cause is sizing, and the
clock and global-route stages now repair setup to a 20 ps margin.

In r12 the ten worst clk_core paths after detailed placement are seven bits of
lane[0]'s adder ``stage2_sum`` (+57.1 to +108.4 ps) and the intake's
``next_last[0]`` and ``next_last[1]`` (+55.1 and +83.6 ps). After global
routing the worst is ``stage2_sum[54]`` at +23.4 ps, where r11 had +0.5 ps.
No unit's paths lead by enough to call for a change of placement or RTL.

The clock stage's worst clk_core path was stage2_sum[54] at +47.3 ps. The
first sign-off of r12 then failed one check: six pins of one net exceeded the
320 ps slew limit at SS (365 ps extracted), a BUFx2 driving ten loads over
about 30 um, which met the limit on the resizer's own estimate in every
stage. The eco stage now repairs slew to a 15% margin (152 buffers in 70
nets), and the run went on from that stage.

Mutants
=======

r11's mutants run left three survivors. Each was looked at against the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Outcome
   * - 0: rtl/hre_combine.sv:120, ``result_grant[5]`` stuck at 0 in the
       result mask
     - Caught. After ID 5 is granted the next grant goes to the lowest waiting
       ID instead of the next above 5, which changes only the order of waiting
       results, which the interface had left free. The interface now gives the
       round-robin rule, and the ``ready`` run checks the order of three stalled
       bursts over all 16 IDs (``results left as 3 7 11 5 1 9, round robin gives
       3 7 11 5 9 1``).
   * - 5: rtl/hre_fp64_add.sv:119, bit 0 of the limit constant inverted in
       lane 1's adder
     - Not caught at the block's pins. The mutant changes the normalizer only
       for exponent fields below 32. A lane add always has an exponent field of
       at least 725 (every product is at least 2^-298) or two zero operands, so
       no stimulus at the pins reaches it. The unit testbench hre_fp64_add_tb
       fails on it for every constant from 16 to 31, but sign-off counts only
       the top-level bench.
   * - 12: rtl/hre_clock_gate.sv:10, test enable inverted at the SE pin of
       lane[0]'s bank read gate
     - Not caught. In functional mode the gate is then always open, and the
       macro reads only when its read enable is high, the same signal that
       opens the gate, so only the power changes. In shift mode no flop sits
       behind this gate. No mode shows a difference at the pins.

With the order check the mutants run catches 28 of 30, and 20 of 20 in
control logic. The two left are listed in the testbench's limits.

Results
=======

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on the final database::

   SIGNOFF PASS queenfish_hre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's scripts all passed: scan shift through all 32 chains (14,204
flops), the four-state check, the clock checks at SS and FF, the shares
(hold buffers 2.86%, SLVT 10.45%, floorplan utilization 54.35%) and the
floorplan check.

.. list-table:: r11 against r12
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - clk_core setup WNS at SS (extracted)
     - +1.4 ps
     - +36.2 ps
   * - worst hold, func / shift at FF
     - +4.8 / +9.6 ps
     - +3.4 / +3.4 ps
   * - TNS, every clock, mode and corner
     - 0
     - 0
   * - clk_core port flops at SS
     - 318.1 to 333.2 ps
     - 314.8 to 328.0 ps
   * - skew clk_core / clk_fab at SS
     - 27.3 / 9.2 ps
     - 30.7 / 9.3 ps
   * - worst schedule error, fifo_write / fifo_read
     - 25.3 / 21.1 ps (misses)
     - 9.3 / 14.5 ps
   * - hold-buffer share
     - 3.08% (5,575)
     - 2.86% (5,209)
   * - SLVT share
     - 10.07%
     - 10.45%
   * - IR drop VDD / VSS
     - 0.93% / not given
     - 0.95% / 0.92%
   * - router and DRC violations, LVS opens and shorts
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - cells after synthesis / placed
     - 85,305 / 96,331
     - 87,048 / 97,811
   * - cell area, utilization at the end
     - 13,180.9 um2, 57.8%
     - 13,275.6 um2, 58.2%
   * - power at TT
     - 71.2 mW
     - 71.1 mW
   * - rtl check
     - open (2,258 unmatched)
     - passes

Power: 71.1 mW in all, of which 43.6 mW comes from Liberty for every
instance (12.6 mW of it the memories' own Liberty figures) and 27.5 mW from
the stated 2.5 mW of each of the 11 memories. The power check's macro figure
(40.05 mW) is the sum of those two parts for the memories, not the stated
figure alone.

Not run or not checked
======================

- ``signoff run --release`` ran after the recorded run, on the same build,
  and gave::

     SIGNOFF PASS queenfish_hre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  ``make views`` and ``make check-views`` passed on the r12 database
  (runs/r12_views.rst).
- The hand-off views have not been used at a top level beyond the read-back.
- Sign-off's SPEF is the same file at every corner (one set of RC rules), so
  the fast-corner timing uses the slow corner's wires.
