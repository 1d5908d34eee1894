=====================
r12: hand-off views
=====================

The views were written from r12's final database (build/flow/eco.odb of the
release checkout) and sign-off's extracted parasitics of r12, then each was
read back at a top level, both at 4 threads::

   make views THREADS=4
   make check-views THREADS=4

Writing took about 11 minutes and the read-back 11 minutes, most of it in
report_slack and check_clocks, which it runs for its reference figures. The
read-back ended in PASS.

Views
=====

.. list-table:: Views written from the r12 database
   :header-rows: 1

   * - View
     - File
     - Bytes
     - Source
   * - routed database
     - queenfish_hre.odb
     - 244,374,727
     - copy of eco.odb
   * - GDS, filled
     - queenfish_hre.gds
     - 157,316,650
     - copy of final.gds
   * - abstract
     - queenfish_hre.lef
     - 291,148
     - write_abstract_lef, 1,795 pins on M1 to M7
   * - timing model, SS
     - queenfish_hre_slow.lib
     - 1,400,984
     - write_timing_model with the slow libraries only, port-flop clock tree paths
   * - timing model, FF
     - queenfish_hre_fast.lib
     - 1,398,350
     - as above with the fast libraries
   * - netlist
     - queenfish_hre.v
     - 11,734,900
     - write_verilog, physical-only cells left out
   * - netlist with supplies
     - queenfish_hre_pg.v
     - 14,669,602
     - as above with VDD and VSS
   * - parasitics, SS
     - queenfish_hre_slow.spef
     - 183,376,022
     - copy of sign-off's SS.spef
   * - parasitics, FF
     - queenfish_hre_fast.spef
     - 183,376,022
     - copy of sign-off's FF.spef
   * - constraints, func
     - queenfish_hre_func.sdc
     - 816,844
     - write_sdc after constraints/func.sdc, clock schedule as comments
   * - constraints, shift
     - queenfish_hre_shift.sdc
     - 798,302
     - write_sdc after constraints/shift.sdc

Sign-off writes one SPEF for every corner (one set of RC rules), so the two
SPEF views are the same file.

Clock tree paths
----------------

write_timing_model already puts a min_clock_tree_path and a
max_clock_tree_path group on each clock pin, but its figures do not come
from the port flops (on r11, clk_core 278.2 to 314.8 ps at SS, against 318.1
to 333.2 ps at the port flops). write_views.tcl replaces them with the earliest
and latest late arrival at the port flops, measured in the model's
session on the SPEF with the functional derates and the neighbours' BUFx4 on
the clock pins, as check_clocks measures them. The port flops are the 3,391
flops that start or end a timed path to a site, result, link or AHB port.
clk_scan is no pin of the model, which is written in the functional mode.

OpenSTA reads the groups back. ``report_clock_latency
-include_internal_latency`` at the top shows them as internal clock latency,
for example at SS::

   Clock clk_core
   rise -> rise
       min     max
    318.07  333.22 internal clock latency

They are not added in path timing (the report_checks paths through the model
show a clock network delay of 0.0), because the model's arcs already hold
the block's clock tree.

Constraints
-----------

Each mode's SDC is written by OpenSTA after reading the project's
constraints in a session with both corners and the parasitics loaded. The
port budgets refer to a register clock pin near the mean clock arrival
(``-reference_pin``), and that pin is chosen while the SDC is read, so the
session reads the parasitics first and the pin suits both corners. The
func SDC carries the clock schedule as comments, marked as the clock tree
target and not a constraint.

Read-back
=========

The abstract and each model were read into OpenROAD around a one-instance
wrapper. Each model's pins match the abstract's 1,793 signal and 2 supply
pins, all 1,793 are connected in the top, and each model has 1,076 setup,
1,073 hold and 704 clock-to-output arcs. KLayout finds the one top cell
queenfish_hre in the GDS, with the box 141.858 x 210.870 um of the abstract.

The netlist, each SPEF and each mode's SDC were timed in sta. All 18 worst
slacks agree with report_slack on the same database within 0.5 ps (limit
5 ps), for example func SS clk_core setup +36.2 against +36.2 ps and hold
+24.2 against +24.7 ps, and shift FF hold +3.4 against +3.4 ps. All 12 clock
tree path figures agree with check_clocks' port-flop arrivals within 0.1 ps
(limit 2 ps), for example clk_core at SS 314.8 to 328.0 ps.

On r11 the same check first failed two shift-mode items by 7.9 and 5.3 ps.
report_slack read the SDC before the SPEF, and the port budgets take their
reference clock arrival while the SDC is read. report_slack now reads the
SPEF first.

Failure on a bad input
======================

On r11's views, the read-back was run on a copy with two faults: the six clock
tree path groups removed from queenfish_hre_slow.lib, and clk_core's period
in queenfish_hre_func.sdc changed from 1250 to 1350 ps. The reference figures
were read from the logs of the full run (CHECK_SLACK_LOG, CHECK_CLOCKS_LOG).
It failed on 12 items, among them::

   FAIL func slow clk_core setup differs by +100.0 ps (at most 5 ps)
   FAIL func slow clk_fab setup differs by +100.0 ps (at most 5 ps)
   FAIL slow clk_core min clock tree path differs by -318.1 ps (at most 2 ps)
   FAIL slow clk_core max clock tree path differs by -333.2 ps (at most 2 ps)

Without the groups OpenSTA reports an internal clock latency of zero, and
clk_fab follows clk_core because it is generated from it. ``make views``
with a SPEF folder that holds no SS.spef stopped before writing anything::

   FAIL: .../SS.spef is missing or empty, so queenfish_hre_slow.spef cannot be written

Not checked
===========

- No top level has used the views beyond this read-back. The netlist with
  supplies and the routed database were written but not read back.
- The models carry no derates, no clock uncertainty and no port driving cells,
  and their clock tree paths are derated late arrivals (doc/integration.rst).
- There is no model of shift mode.
