================================
r15: release 1.1 ECO trial
================================

r15 ran the release 1.1 ECO scripts (eco/, ``make eco``) on a copy of the
droute database of a clean release 1.0.1 rebuild, at 4 threads. That database
is routed but comes before the trim, schedule and hold stages, so it is not the
signed-off database, and its repair figures include hold misses that the later
1.0.1 stages repair on their own. The trial shows that the netlist patch,
placement, scan stitching and routing work end to end. It was not extracted to
sign-off, timed at sign-off or signed off.

Netlist patch
=============

The patched RTL was synthesized with the frozen flow's synthesis. Flat synthesis
runs ABC over the whole design, and the patched run differs structurally far
from the edit, so the comparison is confined to the register block (``u_regs.``)
and stops if an endpoint outside it changes its function in simulation. From
``build/eco/reports/cones.txt``::

   endpoints (register inputs and outputs)         frozen 30736, patched 30888, database 30736
   patched endpoints of another structure          8970
     of another function in simulation             19 (0 outside u_regs.)
     proved equal by ABC                           173 of 189 in u_regs.
   changed endpoints                               35
   new endpoints                                   152

The changed registers are the 19 request toggles (``link_clear_toggle``) and 16
bits of ``rdata``. The new ones are the 76 flops of the acknowledge synchronizer
(``u_clear_acknowledge_sync``), ``clear_acknowledged`` and ``clear_waiting``.
Gates of the patched cones that are proved equal to an existing net, or to its
inverse, are not created (31 and 46 of them).

.. list-table:: Cells of the trial
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Resized or moved
   * - netlist patch (76 SDFHx1 scan flops, 249 gates)
     - 325
     - 113
     - 0
   * - func-mode repair (65 BUFx2, 2 BUFx6f)
     - 67
     - 0
     - 1 (an INVx1 of the start, resized and moved)
   * - shift-mode repair (BUFx2)
     - 10
     - 0
     - 0

The 76 new flops joined scan chain 31 (clk_fab), which now holds 317 flops.
Every new cell lies within 9.9 um of the mean of its connections (2.0 um on
average), and no start cell was unlocked. 479 nets changed at placement, 543
were rerouted, and the router left 0 violations.

What the trial found
====================

* Added cells total 402, 2 over the ECO's goal of 400, and the func-mode repair
  resized and moved one start cell, against the goal of 0 moved cells. Both must
  be settled on the signed-off database, whose hold has already been repaired:
  the start cells must stay untouched by the repair, and the 76 inverters that
  synthesis puts on the new flops' QN outputs are the first place to save cells.
* The fill cells are removed and inserted again around placement. Whether the
  frozen check counts them as removed and added cells has not been checked.
* Not run: extraction and timing at sign-off, the ECO's sign-off configuration,
  the scan shift check through chain 31, and the GDS.
