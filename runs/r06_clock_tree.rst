=============================
r06: clock trees and schedule
=============================

The RTL of commit bf96440 (frozen) was taken through placement, scan stitching,
port buffering, repair and detailed placement, and then through five versions
of the clock-tree stage. Each version started from the same detail-placed
database: 94,535 instances, 55.3% utilization, clk_core WNS +50.6 ps with
ideal clocks at SS.

Stitching first ended chains 20 and 30 on synchronizer first stages, which the
crossings check showed::

   stage 1 of 2 (u_child.u_write_toggle_sync.stage1[100]) must feed one
   flip-flop of its own clock and nothing else, and feeds scan_out[20]

The database escapes the bit index of a name (``stage1\[100\]``), so the
stitcher's pattern missed every multi-bit first stage. The pattern now allows
the escape. The same run showed ``scan_en`` unbuffered with 14,233 loads,
because both modes hold it by case analysis and the port buffering skips a
constant input. The repair stage now lifts the case, buffers every data port
and repairs, and reads the constraints again.

Memory clocks
=============

Every memory clock pin is the only load of its own clock gate. The gates are
taken off the tree before clock-tree synthesis, so that no macro tree is built,
and hung on the register tree afterwards. The first four ways of hanging them
all disturbed the register tree or missed the schedule.

.. list-table:: Clock-tree versions, slow corner, placement parasitics
   :header-rows: 1

   * - Version
     - Memory target (ps)
     - clk_core registers (ps)
     - Memory pins (ps)
     - Hold buffers
     - Setup WNS (ps)
   * - A: gate on the tree net nearest the target
     - 260
     - 415.9 to 436.6
     - 304 to 464
     - 7,329 (4.04%)
     - +10.3
   * - B: tap buffer halfway to the gate
     - 260
     - 359.4 to 380.7
     - 300 to 463
     - 4,876 (2.68%)
     - -7.6
   * - C: branch from the clock pin, a repeater every 40 um
     - 260
     - not reached
     - 263 to 445
     - not reached
     - not reached
   * - D: tap beside the gate, gate sized to ICGx3, any tree net
     - 300
     - 329.3 to 352.9
     - 296 to 411
     - 4,976 (2.73%)
     - +29.3
   * - E: as D, tree nets within 80 um only
     - 300
     - 316.4 to 346.9
     - 291 to 362
     - 4,504 (2.48%)
     - +19.5

In A the gates hung on the trunk's first nets, and their wires slowed the
whole tree by about 110 ps. In B the tap buffers halved that, but half of each
long wire still sat on a trunk net. C kept the register tree clean, but every
memory gate (ICGx1 on a 25 fF pin) and the repeater chains were too slow for a
60 ps early target. The schedule was therefore moved to 20 ps early (300 ps).
In D far trunk nets were still chosen for some gates, and clk_link's registers
moved from 316 to 456 ps. E keeps only nets within 80 um, and is the stage as
committed.

E's remaining schedule errors, before routing::

   fifo_write   clk_core  8 pins  292.2 to 361.9   worst 61.9
   fifo_read    clk_link  8 pins  293.1 to 339.0   worst 39.0
   child_write  clk_link  1 pin   340.1            worst 40.1
   lane banks, child_read                          worst 15.0 or less

They need an earlier tree net near those gates, or a tree built with the
memory gates as sinks at their own target, and stand in the pending list.

E's database was made in a scratch folder by the committed stage script at 8
threads, from the same detail-placed database, and copied in as the stage's
result. The routed figures are in the r07 record.
