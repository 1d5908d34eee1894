===========================
Queenfish-HRE specification
===========================

The design
==========

Queenfish-HRE is the halo and reduction engine of the lattice-QCD node chip.
Each node chip holds one site of a 4D torus and runs staggered-fermion
conjugate-gradient solves. The global inner products that the engine returns
gate every solver iteration, so its latency matters as much as its rate.

The engine takes a stream of lattice sites from the vector unit and forms FP64
inner products over them in two multiplier lanes. It copies the boundary
sites of one vector into eight send FIFOs toward the torus links, and it
combines its sums with those of its children in the global reduction tree.
It is one flat level, ``queenfish_hre``, in ASAP7, planned at about 50,000
placed instances and 11 SRAM macros, and is to be signed off with clk_core at 800 MHz
at the slow corner (SS, 0.63 V, 100 C).

What you see at the ports and registers is specified in the Queenfish-HRE
interface. This document describes how the engine is built and the
budgets that it is built to.

The outline was frozen with the RTL of commit bf96440 (see Outline). Release 1.2
changes the RTL to repair the faults listed in the Queenfish-HRE design review,
section Review of release 1.2, and keeps the outline. A later change to the RTL
needs a reason from a report, a review or a failing test, and the run records
name it.

Units and data flow
===================

A site enters at the west edge with vectors a and b (three complex FP32 numbers
each), its coordinates and a 4-bit reduction ID. The intake holds it in a skid
buffer, counts it against the lattice volume and issues its six real products
to the lanes, L products a cycle. Each lane multiplies exactly into FP64 and adds
the product into one of six interleaved slots of its bank. When the last site of
a reduction has been issued, the lanes drain their slots for that ID into the
tree combine, which folds them in a fixed order, adds the children's partials
from the child buffer, and sends the sum to the parent or broadcasts it. Results
leave on the result stream at the west edge.

Sites of the one gathered ID also go to the face gather, which tests them
against the eight lattice boundaries and writes a's three words into the send
FIFO of each matching direction. The link ports on the east edge drain the
FIFOs and carry reduction words in both directions.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Job
   * - intake
     - ``hre_intake``
     - Skid buffer on the site stream, site counts per ID, issue of L operand
       pairs a cycle with their ID and slot, drain ops, hand-off to the gather,
       the run bit, open IDs and the configuration copy.
   * - multiplier (x L)
     - ``hre_mul``
     - Exact FP32 x FP32 product widened to FP64, in three stages.
   * - lane accumulator (x L)
     - ``hre_lane_acc``
     - FP64 read-modify-write against its bank over six slots, drain of a
       finished reduction.
   * - FP64 adder
     - ``hre_fp64_add``
     - Round-to-nearest-even adder with four registers, one in each lane and
       one in the combine.
   * - face gather
     - ``hre_gather``
     - Face test at depth 1 to 3, a queue of two sites, the word writer and
       the copy registers toward the FIFOs.
   * - send FIFO (x 8)
     - ``hre_send_fifo``
     - Two-clock FIFO of 128 words, written on clk_core, read on clk_link,
       with Gray pointers and a write pointer published a whole site at a
       time.
   * - link port (x 8)
     - ``hre_link_port``
     - Transmit register with class encoding and send spacing, halo site
       framing, receive registers and two words of receive storage.
   * - child buffer
     - ``hre_child_buf``
     - Two-clock buffer addressed by {rid, link}, receive arbiter on clk_link,
       presence crossing to clk_core, read and release port for the combine.
   * - tree combine
     - ``hre_combine``
     - Per-ID state table, the fold, child adds, parent send and broadcast
       through one holding register, the result output register.
   * - registers
     - ``hre_regs``
     - AHB-Lite slave on clk_fab with the control, configuration, status and
       flag registers.
   * - reset bridge
     - ``hre_reset_bridge``
     - Reset handshake between clk_core and clk_link that resets both sides
       of every two-clock structure together and says when each side may
       clear what the other side reads.
   * - wrappers
     - ``hre_sram_128x64``, ``hre_clock_gate``, ``hre_sync``,
       ``hre_reset_sync``
     - The memory macro, the ICG cell, two-flop synchronizers and reset
       synchronizers.

Lane count and throughput
=========================

A site gives six real products. The intake issues one site every C = 6/L
cycles, and in issue cycle k (0 to C-1) lane j takes product k*L + j. All
lanes use the same slot in a cycle, so the issue logic needs L to divide 6, and
L is 2 or 3. The lane count is the package parameter ``LANES`` and is set to 2.
At L = 2 a site is taken every 3 cycles, which is 1.6 G products/s at 800 MHz.

The sustained rate is measured as site_rate_pct = 600 x sites / (L x cycles)
over the workload's gather-off phase, counting the cycles from the first to the
last accepted site of the phase, and must reach 97. A drain pauses the
intake for six issue cycles, so a reduction over thousands of sites costs well
under 1% of the rate.

Choice of lane count
--------------------

The lane count was set by trial synthesis (ORFS, slow corner) of the whole
block at both legal values.

.. list-table:: Trial synthesis
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Standard cells
     - Area, um2
     - Macros
   * - trial synthesis, three lanes
     - 97,215
     - 15,698
     - 12
   * - trial synthesis, two lanes
     - 86,380
     - 14,004
     - 11

The areas include the macros at the library's 275.2 um2 each, which leaves
about 12,400 um2 and 10,980 um2 of standard cells. Both runs are far above the
planned 50,000 placed instances. Two lanes come nearer, so ``LANES`` is 2.

The lanes are not where the cells are. A generic synthesis of each unit
(before mapping) gives the counts below, and the units that do not scale with
the lane count hold most of them. The combine alone is larger than both lanes
together.

.. list-table:: Generic cells per unit
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Cells
     - Instances
   * - ``hre_combine``
     - 22,532
     - 1
   * - ``hre_intake``
     - 8,593
     - 1
   * - ``hre_mul``
     - 4,702
     - L
   * - ``hre_lane_acc``
     - 4,572
     - L
   * - ``hre_child_buf``
     - 3,446
     - 1
   * - ``hre_fp64_add``
     - 3,294
     - inside each lane accumulator and the combine
   * - ``hre_gather``
     - 2,508
     - 1
   * - ``hre_regs``
     - 1,098
     - 1
   * - ``hre_link_port``
     - 604
     - 8
   * - ``hre_send_fifo``
     - 487
     - 8

At L = 2 the lanes take 18,548 of these cells, and the combine, the intake and
the eight links take 39,853. The size target is therefore met, if at all, by
reducing the combine, the intake and the per-link logic.

Memories
========

All 11 memories (8 + 1 + L) are the kit's ``fakeregfile_128x64``, a 1R1W register
file of 128 x 64 bits, 8.36 x 33.6 um, with separate read and write clocks and
every pin on its west edge on M4. The read is synchronous and its data is valid
about 218 ps after the read clock. The kit ships only a typical view, so all
timing figures that rest on the macro are estimates. The project's simulation
model gives an all-X read when a read and a write of one address meet in one
cycle.

Each macro sits behind ``hre_sram_128x64`` with the write mask tied to all ones.

.. list-table:: Memories
   :header-rows: 1
   :widths: 16 8 14 14 14 34

   * - Memory
     - Count
     - Instance
     - Write clock
     - Read clock
     - Address
   * - lane bank
     - 2
     - ``u_bank``
     - clk_core
     - clk_core
     - {rid[3:0], slot[2:0]}, slots 0 to 5 used (96 of 128 words)
   * - send FIFO
     - 8
     - ``u_ram``
     - clk_core
     - clk_link
     - word pointer mod 128 (42 whole sites)
   * - child buffer
     - 1
     - ``u_ram``
     - clk_link
     - clk_core
     - {rid[3:0], link[2:0]}

The 11 macros take 11 x 8.36 x 33.6 = 3,089.9 um2.

Pipeline and timing budget
==========================

Stage budget
------------

At the slow corner a clk_core stage has 1,250 ps. The rest of the budget is
taken as follows.

.. list-table:: Stage budget at SS
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - clk_core period
     - 1,250
   * - setup uncertainty
     - -35
   * - clock OCV after CRPR
     - about -20
   * - scan flop clock-to-Q and setup (SDFHx1, LVT)
     - about -120
   * - remaining before derate
     - 1,075
   * - after 5% late derate on the data (1,075 / 1.05)
     - 1,024

This leaves about 1,000 ps of logic a stage, which is about 30 gates. The flop
allowance is 120 ps because SDFHx1 at SS has 73 to 100 ps of clock-to-QN and 15
to 33 ps of setup in LVT, and more in RVT. Flops and clock buffers are therefore
LVT.

Each long path that the trial placement shows is cut in the RTL until the placed
slow-corner slack is within about 5% of the period.

Lane loop
---------

The lane loop is the design's recurrence. An op's bank read happens at edge E0,
its sum is written back at E5, and the next op of the same slot reads at E6 at
the earliest. Six slots therefore keep one update a cycle going in each lane.

.. list-table:: Lane loop
   :header-rows: 1
   :widths: 15 85

   * - Edge or cycle
     - What happens
   * - E0
     - The bank samples the registered read address and enable. The product
       is registered at the same edge.
   * - cycle 0
     - Read data arrives after 240 ps (218 ps plus 10% derate). The fresh
       select gives +0.0 for a fresh slot. The adder's first stage (compare
       and swap) uses the remaining 760 ps.
   * - cycles 1 to 3
     - Align shift, add with leading-zero count, normalise and round.
   * - E4
     - The adder's result register loads. It drives the bank's write data.
   * - E5
     - The bank writes the sum.
   * - E6
     - The earliest read of the same slot, which sees the new sum.

Because all lanes use the same slot in a cycle and consecutive issue cycles
of one ID use consecutive slots, two updates of one {rid, slot} are at least six
issue cycles apart. Stalls only lengthen the gap. The Queenfish-HRE interface,
section Where requests meet, shows why the loop does not read and write one
address in one cycle.

Multiplier stages
-----------------

The multiplier has three stages.

1. Booth encoding of the 24-bit significands and the first compressor rows,
   with the leading-zero count of a subnormal input.
2. The rest of the compressor tree, down to two rows.
3. The final 48-bit add, the normalising shift for a subnormal input, the
   FP64 exponent and the special values.

The 48-bit product fits in FP64's 53-bit significand, so the product does not
round, overflow or become subnormal.

Ports
-----

Each output comes from a flop. The ready inputs drive only the load enables of
the output registers that they hold, and the AHB address phase is decoded into
the response registers, so that each stream can move a word a cycle.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Clock
     - External delay
     - Left in the block
   * - site inputs
     - clk_core
     - input 500 ps
     - 750 ps
   * - site_ready
     - clk_core
     - output 500 ps
     - 750 ps
   * - result_ready
     - clk_core
     - input 500 ps
     - 750 ps
   * - result outputs
     - clk_core
     - output 560 ps
     - 690 ps
   * - link inputs
     - clk_link
     - input 1.0 ns
     - 1.0 ns
   * - link outputs
     - clk_link
     - output 0.9 ns
     - 1.1 ns
   * - AHB inputs
     - clk_fab
     - input 1.1 ns
     - 1.4 ns
   * - AHB outputs
     - clk_fab
     - output 1.2 ns
     - 1.3 ns

The scan ports are timed at 30% of their clock's period in both modes, and
the other ports at 30% of the clk_scan period in shift mode.

Gather path
-----------

The 192 bits of vector a fan out to the lanes and to eight FIFOs spread along the east
edge, so the gather path has three registers. The gather's word register feeds
one copy register for each pair of FIFOs (2i and 2i+1, the two directions of one
axis), and each copy register feeds its two FIFOs' write pins.

The writer takes a site when every matching FIFO has room for it (six free
words, which covers one site still in the write pipeline) and then writes word
w (w = 0, 1, 2) of the site into every matching FIFO in cycle w. A queue of two
matching sites sits ahead of the writer. At L = 2 sites arrive every three
cycles, which is the writer's own rate for a boundary site, so even an unbroken
run of boundary sites does not stall the intake. The queue holds the sites that
arrive while the writer waits for room in a FIFO.

Gather-on rate
--------------

With the gather on, two limits apply over any stretch of sites.

* The intake takes one site every 3 cycles. A boundary site occupies the
  writer, and so one FIFO write port, for the same 3 cycles, so the writer
  never adds to the intake's limit.
* A link port sends one word a clk_link cycle, so a FIFO drains one site every
  6 ns, which is 4.8 clk_core cycles. Sites on one face are bound by this.

A stretch of N sites, of which Nf lie on the busiest face, takes at least
max(3 N, 4.8 Nf) cycles. The gather-on rate is thus bound only by the link,
where a face is crowded. A FIFO holds about 41 sites ahead of its link before
the writer waits for room, which shortens each crowded run by about
41 x 4.8 = 197 cycles.

On an 8^4 lattice at depth 3 a coordinate lies on a face when it is 0, 1, 2, 5,
6 or 7, so each face takes 3/8 of the 4,096 sites (1,536). Spread evenly, a face
would need 1,536 x 4.8 = 7,373 cycles, below the intake's 4,096 x 3 = 12,288.
In x-fastest site order (x, then y, z, t) the faces are not spread.

* The first 1,536 sites (t = 0 to 2) all lie on the -t face and the last 1,536
  (t = 5 to 7) all on the +t face. Each run takes 7,373 cycles.
* In each of the 512-site blocks t = 3 and t = 4, the 192 sites with z = 0 to 2
  lie on the -z face and the 192 with z = 5 to 7 on the +z face. Each of these
  runs takes 192 x 4.8 = 922 cycles, and the 128 sites between them take
  384 cycles at the intake's rate, which is 2,227 cycles a block.
* The y and x runs (24 and 3 sites) fit in the FIFOs.

The six crowded runs give 2 x 7,373 + 2 x 2,227 = 19,200 cycles, less
6 x 197 for the FIFOs, which is about 18,000 cycles, 4.4 cycles a site or 68%
of the gather-off rate. A cycle count of the intake, queue, writer and FIFOs
over the same pass agrees (17,998 cycles from the first to the last accepted
site). The workload's depth-3 phase reports the measured figure as
``FIGURE gather_cycles``. The pass must take at most 18,400 clk_core cycles from
the first to the last accepted site, about 2% above the bound.

Fold latency
------------

The combine folds the 12 lane partials in four levels of a pairwise tree (11
adds on one adder with a latency of four cycles) and then adds each child's
partial in link order. A dependent add takes five cycles: the sum leaves the
adder and goes straight back through one 2:1 mux into the operand register,
and the adder's four stages follow. The first-level adds issue in the order in
which their partials arrive, and a first-level add can take its later partial
from the store register in the cycle that it is written. A fold sum is marked
ready one cycle before it leaves the adder, so the next level issues as it
lands. From the issue of its last fold add on, an ID reads its next child word
from the child buffer while the add before it is still in the adder, so the
word waits in the read data register when the sum arrives. The fold latency is
counted from the clk_core edge that transfers the last site of a reduction to
the clk_link edge that transfers the partial on the parent port.

.. list-table:: Fold latency of a non-root node
   :header-rows: 1
   :widths: 70 15

   * - Step
     - clk_core cycles
   * - last site's issue (three cycles) and six drain ops
     - 9
   * - multiplier, bank read and partial register of the last drain op
     - 5
   * - fold of 12 partials, four levels, 11 adds
     - 22
   * - each child add
     - 5
   * - holding register crossing and link output register
     - 12

The target is at most 70 clk_core cycles for a node with four children, and 5
more for each further child. The design takes 48 cycles with no child, 68 with
four and 83 with seven (``FIGURE fold_parent_cycles`` of the bench's nonroot
run). The adds and their order are those of the pairwise tree and link order
above, so the sums are bit-identical to those of a combine without the bypass.

Clock crossings
---------------

clk_core and clk_fab are one synchronous 2:1 pair, and a path between them gets
one clk_core period (1,250 ps) in either direction. The core reads the registers
directly, and the slave reads the core-side status directly. The core-side flags
are held in clk_fab, as described in Core-side events.

Each crossing to or from clk_link is one of the schemes below. Each is timed
with ``set_max_delay -ignore_clock_latency`` at the shorter of the two periods
(1.25 ns against clk_core, 2.0 ns against clk_fab) and ``set_false_path -hold``.
The reset pins are asynchronous inputs and are bounded to their synchronizers'
first stages in the same way at their domain's period.

.. list-table:: Crossings to and from clk_link
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Scheme
   * - send FIFO pointers
     - both
     - Gray pointers through ``hre_sync``. The write pointer that crosses
       covers whole sites only.
   * - child buffer presence
     - both
     - A write toggle and a read toggle per entry, each through ``hre_sync``.
       The broadcast flag and the closed note of an entry are written with it
       and read only while its presence has crossed.
   * - receive open state
     - both
     - A level toward clk_link and its echo back, through ``hre_sync``. The
       level changes only once the echo matches it, and the echo falls 25
       clk_link cycles after the level, which covers the 18 cycles that a word
       can take from its sample edge to the child buffer.
   * - holding register
     - core to link
     - Toggle request and toggle acknowledge through ``hre_sync``, with the
       data held stable while the request is open.
   * - orphan word
     - link to core
     - One level, set while a port holds a reduction word that a core reset
       left in its output register, from a flop through ``hre_sync`` into
       STATUS.combine_busy.
   * - link-side events
     - link to fab
     - A two-bit Gray count per event channel through ``hre_sync``, compared
       in clk_fab with its last sample.
   * - core and link resets
     - each way
     - A request held until its acknowledge returns, through ``hre_sync``,
       and an echo of the synchronized request sent back as the acknowledge,
       through ``hre_sync`` (Resets).
   * - fab reset
     - fab to link
     - A further ``hre_reset_sync`` in clk_link, fed by the fab domain's
       synchronized reset level.

Each first stage of a synchronizer feeds only its second stage.

Link-side events
~~~~~~~~~~~~~~~~

Every flag is held in clk_fab, so a clearing write acts at the clk_fab edge at
which it takes effect, and no clear crosses a clock. The 16 PORTFLAGS bits and
rx_in_reset are 17 event channels. Each channel has a two-bit Gray count in
clk_link (``event_gray_low`` and ``event_gray_high``), reset only by the fab reset
carried into clk_link, which steps once for each event. The 34 count bits cross
through one ``hre_sync``, and clk_fab keeps the last sample of each
(``event_gray_seen``). A channel has an arrival in a cycle where its synchronized
count differs from the last sample. An arrival sets the channel's flag, and the
arrivals of the eight rx_overrun and of the eight rx_occupied channels set
FLAGS bits 0 and 1. Each flag's next value is its arrival, or the flag where the
write does not clear it, so an arrival wins over a clear in the same cycle. The
read value is the flag or the arrival, which saves a cycle of visibility.

A channel has at most one event a clk_link cycle. Each bit of its count then
toggles at most every second clk_link cycle (4 ns), and between two toggles of
one bit the other toggles once. With the crossing bounded to 2.0 ns, toggles of
one bit stay at least 2.0 ns apart at the first stage, and four steps take longer
than a clk_fab period, so the sample always differs after a step and never
differs without one. A sample may take both bits of two adjacent steps at once
(10 coming from 00, say), which is harmless, since an arrival is any difference
from the last sample.

Visibility. With a count step at clk_link edge C, the first synchronizer stage
samples it at the first clk_fab edge after C, or at the second if that stage
resolves late, so by C + 5 ns. The second stage follows at the next edge, the
arrival is in the cycle after, and the flag is set at the edge after that, at
most 10 ns after C. A read sampled at that edge sees the arrival through the
read value. Release 1.0.1 sampled its clk_link flag through the same
synchronizer and had the same bound.

Window. A write that takes effect at edge W clears a channel's flag only if the
flag was set at an edge before W. The flag is set 3 edges after the first-stage
sample, and that sample is at the first or second edge after C. So an event
counted more than 10 ns before W is always cleared, and one counted less than
7.5 ns before W arrives in the cycle ending at W or later and is kept. The
crossing has no hold check, so a first stage whose clock comes later than that
of the count flop can take a step from a clk_link edge just after its own edge.
The interface therefore states the kept bound as 7.4 ns, which leaves 100 ps for
the difference between the two clock trees and the path (the port flops of both
lie within 308 to 341 ps at SS).

Reset. The synchronizer and the last sample have no reset, and the last
sample follows the synchronizer in reset too. An event in flight when
``rst_fab_n`` falls arrives in reset and is discarded. Edges are numbered from
E1, the first clk_fab edge that samples the pin low. The fab reset level leaves
its synchronizer at E2. Its carried copy can take up to 4 clk_link cycles to
return each count to 0 (2.0 ns of crossing delay, one late resolution, two
stages and the count's own edge), so the counts are 0 by E2 + 8.0 ns. That step
can change both bits at once, so it must reach the last sample while clk_fab is
still in reset. With 2.0 ns of crossing delay and a late resolution it is taken
by the first stage at E7, reaches the second at E8 and the last sample at E9.
clk_fab leaves reset at the second edge after the last edge that samples the
pin low, E(N + 2) for N such edges, and the first flag update outside reset is
at E(N + 3). The last sample must be settled at E(N + 2), so N is at least 7. A
shorter pulse can set a flag after the reset with no event, and at power-up
leave the flags unknown in a four-state simulation. A link reset and a core
reset do not reach the counts, so the words that they drop are counted as
rx_in_reset events and no event in flight is lost.

The scheme uses 155 flops (34 count bits, 68 synchronizer stages, 34 last
samples and 19 flags) and replaces the clear handshake of release 1.1. The
synchronizer holds its first stage inverted (``INVERTED_STAGES``) and the last
sample is held inverted, so that each of these flops loads straight from the
QN of the flop before it. The ASAP7 scan flops have no Q output, and this saves
the 102 inverters that the chain would otherwise need. A
bundled transfer of all 19 bits with one request and acknowledge would use about
60 flops, but an event that comes while a transfer is in flight waits for the
acknowledge and for its own transfer, and its visibility bound grows to about
26 ns.

Core-side events
~~~~~~~~~~~~~~~~

The core-side flags (FLAGS rx_unexpected, site_closed, parity_error and
gather_dropped) and the 16 ABORTED bits are held in clk_fab like the link-side
flags. Their events come from clk_core flops in the intake, the gather and the
combine, mostly as pulses of one clk_core cycle, and a clk_fab flop samples only
every second clk_core edge. Each event is therefore held for a second cycle in a
clk_core flop (``core_events_late`` and ``aborted_late``), and the flag takes the
OR of the event and that copy. An event taken at clk_core edge E is seen at
whichever of E and E + 1.25 ns is a clk_fab edge. A longer event is seen at one
or two clk_fab edges, and no event is seen at none.

Each flag's next value is the stretched event, or the flag where the write does
not clear it. A write that takes effect at W therefore keeps every event seen at
W or later, which is every event taken at W - 1.25 ns or later, and clears every
event taken at W - 2.5 ns or earlier. The read value is the flag or the
stretched event, so a read sampled at E or later returns the flag. The paths from
the event flops through the OR to the flags and to the read data are clk_core to
clk_fab paths of one clk_core period, as the status reads are.

The core reset is stretched in the same way (``core_reset_late``), so that a core
reset of a single clk_core cycle still reaches a clk_fab edge, and it clears
these flags at every clk_fab edge that sees it. The event flops are in the core
reset themselves, so the first event after a core reset is taken at the second
clk_core edge after the reset's last edge or later, which is after the
stretched reset has ended. The stretch flops need no reset of their own, because
they follow flops that the core reset clears. The fab reset clears these flags
as it clears the others.

The scheme uses 41 flops (20 flags and 21 stretch flops). Release 1.1.1 held
the same flags in clk_core and registered each clear in clk_fab, so a clear was
high for a whole clk_fab cycle and acted at the two clk_core edges W + 1.25 ns
and W + 2.5 ns. It also cleared the events taken at W and W + 1.25 ns.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 22 12 54

   * - Clock
     - Port
     - Period
     - Definition
   * - clk_core
     - ``clk_core``
     - 1.25 ns
     - Master clock from the chip PLL.
   * - clk_fab
     - ``clk_fab``
     - 2.5 ns
     - Generated clock of clk_core on its own port, ``-edges {1 3 5}``.
   * - clk_link
     - ``clk_link``
     - 2.0 ns
     - From the link controller PLL, asynchronous to both.
   * - clk_scan
     - ``clk_core``, ``clk_fab``, ``clk_link``
     - 10 ns
     - Shift mode only, 100 MHz on all three clock pins.

clk_fab comes from the chip's divider on the same PLL as clk_core. Following
"Generated Clock & master clock: Let's make it simple" (the divide-by-2 example
defined by edges) and "How do you constrain a clock divider generated by a
flip-flop?" (section Technical Explanation), it is described by the edges of its
master rather than by a division ratio. Number the edges of clk_core from its
first rising edge: edge 1 rises at 0 ns, edge 2 falls at 0.625 ns, edge 3 rises
at 1.25 ns and edge 5 rises at 2.5 ns. clk_fab rises at edge 1, falls at edge 3
and rises again at edge 5, so it has a 2.5 ns period, is high for 1.25 ns, and
rises with each second rising edge of clk_core. The SDC states it as follows.

.. code-block:: tcl

   create_generated_clock -name clk_fab -source [get_ports clk_core] \
       -edges {1 3 5} [get_ports clk_fab]

The second reference notes that a generated clock normally needs a traced path
from its source. Inside this block clk_fab has no path from clk_core, because the
divider is at the chip level. OpenSTA accepts the statement on the port (checked
on a two-flop netlist, which reported clk_fab as generated with a 2.50 ns period
and a 0 to 1.25 ns waveform, and timed a clk_core to clk_fab path over one
clk_core period). The source latency is zero at this level, and the two trees
are built to one insertion target so that the pair stays aligned at the block's
sinks. The chip level supplies the divider's own latency.

clk_link is asynchronous. Its crossings are timed as stated in the section on
clock crossings, and the SDC does not use clock groups for them, so that each
crossing path keeps a bounded delay.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``hre_clock_gate``) sit on each lane's
pipeline, on each bank's read and write clocks, on both sides of each send FIFO
and on both sides of the child buffer. Their test enable is ``scan_en``. Each
gate's enable is forced on while its domain's reset is asserted, so that the
synchronous reset reaches the flops behind it. The pointer and presence
synchronizers and the wake-up compares run on ungated clocks.

Insertion delay and skew
------------------------

.. list-table:: Clock tree targets
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Target
   * - insertion delay of clk_core and clk_fab at every sink
     - at most 350 ps
   * - port flops of clk_core and clk_fab (the neighbours' balance point)
     - 300 to 350 ps
   * - nominal arrival of both trees
     - 320 ps
   * - unscheduled skew within a domain
     - 80 ps
   * - scheduled offset of a group
     - within 120 ps of nominal and inside the cap
   * - routed arrival of a scheduled group
     - within 20 ps of its intended arrival
   * - port flops of clk_link
     - near the tree's mean arrival, within the 80 ps skew

The clock pins enter at the middle of the north edge. The trunk runs on M5 to
M7 at double spacing, and the tree uses LVT or SLVT buffers. The plan asks for
double width as well, but ASAP7's width tables allow only 0.024 um and then
0.12 um or more on M5, and 0.032 um and then 0.16 um or more on M6 and M7. At
twice the minimum width the router also could not join the trunk to its vias
without non-rectangular shapes, so the trunk keeps the minimum width.

Clock pin skew
--------------

The chip balances each clock pin's port flops to the 300 to 350 ps window, so
two of the block's clock pins can arrive up to 50 ps apart, either way. The
paths between clk_core and clk_fab, and in shift mode the paths between any two
of the three pins, lie inside the block, where the chip cannot time them from
the block's views. The block therefore tolerates 50 ps of skew between its
clock pins, of either sign, with setup met at SS and hold at SS and FF.

.. list-table:: Clock pin skew in the constraints
   :header-rows: 1
   :widths: 14 43 43

   * - Mode
     - Statement
     - Effect
   * - ``func``
     - Inter-clock uncertainty between clk_core and clk_fab of the clocks' own
       uncertainty plus 50 ps (hold 60 ps both ways, setup 125 ps to clk_fab
       and 85 ps to clk_core).
     - Every path between the two clocks loses 50 ps. clk_link is
       asynchronous and its crossings are bounded without clock latency.
   * - ``shift``
     - Source latency of -25 to +25 ps on clk_scan, which enters on all three
       pins.
     - A path between two pins' trees loses up to 50 ps. A path within one
       tree starts and ends on the same pin, so the common path credit removes
       the range. A port path loses up to 50 ps, because its reference
       register takes one end of the range and the register at the port the
       other.

In shift mode ``scan_en`` holds the SE pin of every flop at 1, so no shift
cycle captures a D pin. The ASAP7 Liberty keeps unconditional setup and hold
checks on D beside the checks conditioned on SE low, and those would time
paths that shifting never uses, between two pins' trees and from the
functional inputs alike. The shift constraints therefore remove every check on
the D pins of the scan flops, and what shift mode times is the scan paths
(scan_in, SI pins, scan_out), the clock gates, the memory pins and the
functional outputs. The scan shift check supports this exception. It shifts
every chain with each of the three pins in turn 50 ps after the other two,
which in its zero-delay netlist turns every path between two pins' trees into
a hold race, and every chain must still shift clean. Its self-test joins a
clk_core chain to a clk_link chain through the ports and sees that joined
chain break with clk_link 50 ps late. Chains never leave their clock domain,
so no scan path runs between two pins.

The sign-off checks refuse a source latency on a clock pin, so the shift
range is set on clk_scan itself. On the paths between registers this states
the same skew as a range on each pin.

These statements are kept in ``constraints/func_pin_skew.sdc`` and
``constraints/shift_pin_skew.sdc``, read after each mode's own constraints by
sign-off, the views and the last two flow stages. The stages before those
closed the block without them, and the two stages repair what they add, in
place on the routed database.

Skew schedule
-------------

The memories' clock pins are taken off the macro tree and hung on the register
tree with a scheduled arrival. A lane bank is clocked early relative to its
address and write-data registers. This helps hold on those inputs at the fast
corner and gives the read data more of the first adder stage, at a cost in setup
on the bank's inputs. The write data has the near-empty cycle from E4 to E5, and
the read address comes straight from a register, so that setup cost is
affordable. The send FIFOs and the child buffer are treated the same way for the
same reasons.

The arrivals are set at clock-tree synthesis, at the slow corner, as offsets
from the nominal 320 ps. The clock stage estimates clock wires at 0.0171
kohm/um and 0.147 fF/um. These values come from an earlier run's extraction
(r11), in which the trunk nets, routed on M5 and M6 under double spacing,
carried about three quarters of the capacitance that M5's default values give,
so the tree had come out 17 ps earlier than estimated. After routing, the trim
stage delays the clk_core root if the extracted mean register arrival is more
than 8 ps early, and corrects each memory clock that lies more than 10 ps early
or 12 ps late. The schedule stage then judges every memory clock on the
extraction of the rerouted database. While a pin is more than 15 ps off, it
corrects every pin more than 10 ps off (a delay buffer in or out, or the tap
buffer sized a step), reroutes, extracts again and repeats, for up to three
rounds, and names any group that it leaves outside 20 ps. Most registers of the
register groups hang on the lanes' pipeline clock gates. The skew_func stage puts
a delay buffer in front of a gate whose scheduled registers lie more than 20 ps
off, where a shift of about 22 ps brings the worst of them nearer. Of the SLVT,
RVT and LVT BUFx2 it keeps the one that leaves the smallest worst error on the
timed arrivals, and it repairs hold after the move.

Each memory clock gate hangs behind a tap buffer of its own. The tap is placed
10 um from the driver of the tree net that it joins toward the gate, or half
way where the gate is nearer. Placed beside the driver, up to seven taps and
the clk_core root buffers shared one row end next to a memory, and that row's
rails gave the block's worst supply drop (r20).

Every memory clock is 20 ps early, which is inside the 120 ps allowed and keeps
every sink below the 350 ps cap. A larger offset was
tried first: with 60 ps the memory branches had to start nearer the clock pin,
and their arrivals spread from 263 to 445 ps, because each memory clock gate
drives a 25 fF pin and the branches cross up to 200 um. Hold at FF on the
memory inputs is then met by hold buffers, whose share is reported with the
results. The table gives the groups and their reasons, and the routed arrivals must lie
within 20 ps of the values given. The flow reads the same values from the
constraints' clock schedule.

.. list-table:: Skew schedule
   :header-rows: 1
   :widths: 22 12 46 20

   * - Group
     - Direction
     - Reason
     - Intended arrival
   * - lane bank clocks (``rclk``, ``wclk`` of each ``u_bank``)
     - early
     - Hold at FF on address, enable and write data from registers clocked
       later; read data sooner into the adder's first stage. Costs setup on
       the bank inputs.
     - 300 ps
   * - lane address, enable and write-data registers
     - nominal
     - Reference for the bank's offset. The write data has a near-empty
       cycle.
     - 320 ps
   * - lane loop registers (product, adder stages, result)
     - nominal
     - Full stages of adder logic in each cycle of the loop.
     - 320 ps
   * - send FIFO write clocks (``wclk`` of each FIFO ``u_ram``)
     - early
     - Hold at FF on write data from the copy registers beside the FIFOs,
       whose path to the pins is short.
     - 300 ps
   * - send FIFO read clocks (clk_link)
     - early
     - Read data sooner into the output buffer after the macro.
     - 300 ps
   * - child buffer write clock (clk_link)
     - early
     - Hold at FF on write data and address from the receive arbiter.
     - 300 ps
   * - child buffer read clock (clk_core)
     - early
     - Read data sooner into the combine's adder input.
     - 300 ps

Resets
======

``rst_core_n``, ``rst_fab_n`` and ``rst_link_n`` are asynchronous active-low
pins. Each passes through ``hre_reset_sync``, two flops that sample the pin level,
so both assertion and release reach the logic two cycles late. Each internal
reset is synchronous, because the ASAP7 scan flops have no asynchronous reset.

The fab reset is carried into clk_link for the link-side event counts through a
further ``hre_reset_sync`` fed by the fab domain's synchronized level. The core
and link resets meet in ``hre_reset_bridge``, described below.

.. list-table:: Internal resets
   :header-rows: 1
   :widths: 24 14 62

   * - Reset
     - Clock
     - Source and use
   * - ``core_reset``
     - clk_core
     - ``rst_core_n``. Intake, lanes, gather, combine and the core-side flags.
   * - ``fab_reset``
     - clk_fab
     - ``rst_fab_n``. Registers and slave.
   * - ``link_reset``
     - clk_link
     - ``rst_link_n``. Link ports.
   * - ``core_side_reset``
     - clk_core
     - Bridge. Core sides of the send FIFOs and of the child buffer.
   * - ``link_side_reset``
     - clk_link
     - Bridge. Link sides of the send FIFOs, the child buffer and the holding
       register, and the receive storage and halo choice of the link ports.
   * - ``core_clear``
     - clk_core
     - Bridge. Clears the committed pointers, the release toggles and the
       holding register's request.
   * - ``link_clear``
     - clk_link
     - Bridge. Clears the read pointers, the write toggles with the broadcast
       flags, and the holding register's acknowledge.
   * - ``link_reset_in_core``
     - clk_core
     - Bridge, the link request seen in clk_core. Aborts the open IDs, flushes
       the gather and drops the combine's per-ID state.
   * - ``fab_reset_in_link``
     - clk_link
     - ``fab_reset`` carried into clk_link. Link-side event counts.

Reset handshake
---------------

The send FIFOs, the child buffer and the holding register each have a side in
clk_core and a side in clk_link, and each side reads pointers, toggles or an
acknowledge that the other side writes. A side that jumps such a value while the
other side runs makes the other side see words or presence that are not there,
so ``hre_reset_bridge`` resets both sides together. A value that the other side
reads only clears while the other side is in reset, and a side leaves reset only
after the other side has been reset and its own synchronizers hold the cleared
values. One sampled edge of either pin is therefore enough.

Each of the two resets runs a four-phase handshake of its own. For the core
reset it goes as follows, and the link reset is its mirror image.

1. ``core_reset`` raises ``request_core``. The core side is in reset from
   ``core_reset`` on.
2. clk_link sees the request through ``hre_sync``. The link side is held in
   reset and clears at once. ``echo_link`` follows the synchronized request one
   cycle later, at the edge at which that clear acts, and returns through
   ``hre_sync`` as the acknowledge.
3. With the acknowledge seen, the core side clears. Two cycles later, and not
   before ``core_reset`` has ended, the request falls and the core side leaves
   reset. The two cycles let the link side's cleared values, which can resolve
   one cycle after the acknowledge, reach the core first.
4. The link side stays in reset until it sees the request fall and for two
   cycles after that, so that its synchronizers hold the core side's cleared
   values. The echo and then the acknowledge fall.

A core reset that comes while the acknowledge is still high is kept in
``again_core`` and starts the next handshake when the acknowledge falls, and
the core side stays in reset meanwhile. The request is held while ``core_reset``
lasts, so a long pulse leaves the core side in reset until the third clk_core
edge after the pin rises.

With one late resolution in each synchronizer, and edges numbered from the
first that samples the pin low, the handshakes take the times below.

.. list-table:: Handshake times
   :header-rows: 1
   :widths: 24 38 38

   * - Step
     - Core reset (clk_core edges C)
     - Link reset (clk_link edges E)
   * - reset in its own domain
     - after C2
     - after E2
   * - request raised
     - at C3
     - at E3
   * - other side in reset, then cleared
     - within 3 clk_link cycles of C3, cleared one cycle later
     - within 3 clk_core cycles of E3, cleared one cycle later
   * - acknowledge seen
     - after C12 at the latest
     - after E8 at the latest
   * - request falls, own side leaves reset
     - at the later of C15 and the third edge after the rise
     - at the later of E11 and the third edge after the rise
   * - other side leaves reset
     - within 5 clk_link cycles
     - within 5 clk_core cycles

What each reset alone does to traffic is specified in the Queenfish-HRE
interface, section Resets.

Scan
====

All flops are scan flops (full scan). Chains stay within one clock domain, so
they need no lockup latch, and there are 32 chains on ``scan_in[31:0]`` and
``scan_out[31:0]``. They are shared out between the domains in proportion to the
domains' flop counts, with at least one chain a domain, and each holds at most
about 700 flops, with lengths balanced within a domain.

No chain ends on a synchronizer's first stage. The stitching order puts each
first stage directly before its second stage, so that the first stage's
output still feeds only the second stage in shift mode.

The flow's own scan replacement crashes on ASAP7, so an odb script swaps the
flops for scan flops and stitches the chains by location. In the RTL
``scan_out`` is tied to zero through a flop-free constant until stitching.

Floorplan
=========

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Ports
     - Pins
   * - east
     - ``link_tx_valid`` 8, ``link_tx_ready`` 8, ``link_tx_data`` 512,
       ``link_tx_class`` 48, ``link_rx_valid`` 8, ``link_rx_data`` 512,
       ``link_rx_tag`` 40
     - 1,136
   * - west
     - site stream 422, result stream 70
     - 492
   * - north
     - AHB-Lite 94, clocks 3, resets 3, scan 65
     - 165

The outline is about 1.5 times as tall as wide because the east edge carries
1,136 link pins. Split over M4 and M6 they take 568 pins a layer along 171 um,
one pin every 0.30 um, which leaves six M4 tracks (48 nm pitch) or four M6 tracks
(64 nm pitch) a pin. Each link port's 142 pins sit in a band of about
21 um, port k in band k from north to south. Pins go on M4 and M6 on the east
and west edges and on M5 and M7 on the north edge.

Outline
-------

Utilization is counted as standard cells, taps and macros over the core area,
and the core is sized for 54%, about 1.5 times as tall as wide. The outline is
fixed at RTL freeze from the frozen netlist's own area, with the growth of every
flop into its scan flop and the taps counted.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um2
   * - standard cells of the synthesized netlist (14,207 flops)
     - 11,031.3
   * - growth of each flop into its scan flop
     - 1,035.7
   * - taps and end caps (estimate, 5,479 cells)
     - 159.8
   * - macros, 11 x 8.36 x 33.6
     - 3,089.9
   * - total
     - 15,316.6
   * - core at 54%, 15,316.6 / 0.54
     - 28,364.1

The width is the square root of 28,364.1 / 1.5 = 18,909.4, which is 137.51 um.
Rounded up to the 0.054 um site, it is 137.538 um (2,547 sites). The height,
1.5 x 137.538 = 206.31 um, rounded up to the 0.27 um row, is 206.550 um (765
rows). The core of 137.538 x 206.550 um is 28,408.5 um2 and gives 53.9%, and
the die adds a 2.16 um margin on each side (141.858 x 210.870 um). The flow
prints the same arithmetic in its floorplan report and builds the frozen
outline. The floorplan check accepts 53% to 55%.

The plan's estimate of 7,000 um2 of standard cells gave a core of about
112.5 x 168.75 um. The synthesized netlist is much larger, because the combine,
the intake and the eight link ports do not scale with the lane count.

Placement
---------

* West: the site pins along the middle of the edge and the result pins to the
  south. The intake sits behind them, and the two lanes stack north to south
  beside it (lane 0 to the north). Each lane's bank stands to its east with its
  pins facing the lane.
* East: the link port logic in a strip along the edge, port k in band k. The
  eight send FIFOs stand west of the strip in two columns of four, each pair
  (2i and 2i+1) at the height of bands 2i and 2i+1. The even FIFO is in the west
  column and the odd one in the east column, with their pins facing a channel
  between the columns that holds the pair's copy register. The child buffer
  stands at mid-height between the FIFO columns and the combine, with its pins
  facing the combine.
* Centre: the gather and its word register between the intake and the FIFOs,
  and the combine south of the centre, between the child buffer and the result
  pins.
* North: the AHB-Lite pins and the registers, the clock and reset pins and the
  scan pins.

The macros are placed by a script that finds them by query. Their orientation is
R0 or MY only, so that their pins stay on a vertical edge: the banks, the east
FIFO column and the child buffer are R0 (pins west), and the west FIFO column is
MY (pins east). Each macro is flush with a core edge or at least 5 um from it,
so that the rows between get taps. A 2 um halo surrounds each macro, and the
channel at a macro's pin edge is at least 5 um wide to leave room for hold
buffers.

Power grid
==========

The block's grid ends on M7 with its supply pins there, because M8 and M9 carry
the chip's grid. It has M1 and M2 rails under the rows, straps on M5 and M6, and
M7 straps that carry the supply pins where the chip's M8 straps cross. The
macros' M4 supply rails connect to the M5 straps above them.

Static IR drop must stay within 2% per rail, with each memory taken at 2.5 mW
when active (27.5 mW for the 11). The drop in the chip's M8 and M9 grid, from the
bumps to this block's M7 pins, adds to the drop inside the block, and the 2% is
the limit for their sum at each cell. The chip's grid also carries the
neighbours' current, so the block keeps 1% of the supply for the drop inside it and
leaves the other 1% to the chip level. Sign-off judges the block against the
whole 2%. A figure between 1% and 2% is reported to the top-level owner as a
miss of the block's share.

Routing
=======

Routing uses M1 to M7. M1 carries cell pins and rails only, and signals route on
M2 to M7. M8 and M9 are left to the chip.

Modes
=====

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Definition
   * - ``func``
     - clk_core, clk_fab and clk_link as above, ``scan_en`` held at 0.
   * - ``shift``
     - clk_scan at 100 MHz on all three clock pins, ``scan_en`` held at 1.

Targets
=======

.. list-table:: Targets
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Value
   * - clk_core frequency at SS (0.63 V, 100 C)
     - 800 MHz
   * - setup
     - at SS with 5% OCV
   * - hold
     - at SS and FF
   * - setup uncertainty
     - clk_core 35 ps, clk_fab 75 ps, clk_link 60 ps, clk_scan 300 ps
   * - hold uncertainty
     - 10 ps on all clocks
   * - insertion delay, clk_core and clk_fab
     - at most 350 ps at every sink
   * - port flops, clk_core and clk_fab
     - 300 to 350 ps
   * - unscheduled skew within each domain
     - 80 ps
   * - scheduled offsets
     - within 120 ps of nominal, inside the cap, each with a written reason
   * - routed arrivals of scheduled groups
     - within 20 ps of the schedule
   * - skew between clock pins
     - 50 ps of either sign, clk_core to clk_fab in func mode and any two
       pins in shift mode
   * - hold buffers
     - under 8% of standard-cell area
   * - SLVT cells
     - at most 28% of instances (LVT unrestricted)
   * - static IR drop
     - 2% per rail with each SRAM at 2.5 mW, of which the block keeps 1%
   * - throughput (gather off)
     - site_rate_pct at least 97 (one site per 3 cycles at L = 2)
   * - fold latency, last site to parent send
     - at most 70 clk_core cycles for a node with four children, and 5 more
       for each further child (measured by the bench)
   * - placed slow-corner slack on the trial placement
     - within about 5% of the period
   * - size
     - about 50,000 placed instances (plan) and 11 SRAM macros
   * - utilization and outline
     - 54%, about 1.5 times as tall as wide
   * - routing
     - M1 to M7, supply pins on M7
   * - scan
     - full scan, 32 chains, at most about 700 flops a chain, chains within
       one domain
   * - port budgets
     - as in the table of port budgets

Closure
=======

Setup is repaired at the slow corner with ideal clocks after placement, and to
a 20 ps margin after the clock tree and after global routing. The margin covers
what the leading paths lose between the estimate and the extracted routes. In
r11 they met by only 1.4 ps, behind a scan flop that drove 22 fF at a 284 ps
slew, because no repair touches a path that still meets. Hold is repaired to a
10 ps margin at both corners after the clock tree, after global routing, in the
trim and schedule stages (functional mode) and in the eco stage (shift mode).
A larger shift-mode margin (15 ps) took in 3,771 scan-in endpoints in r11 and
left the router without pin access, so the margin stays at 10 ps.

The clock pin skew is repaired last, by the skew_func and skew_shift stages. Each
times its mode with the pin skew on the extracted routed database, repairs hold
to the same 10 ps margin, and legalizes and reroutes only what it changed.

The kit's ICG cells carry the condition (ENA) + (!ENA * SE) on the arc from
CLK to GCLK, and OpenSTA passes no rising edge through such a gate while SE is
held at 1. In shift mode every register behind a clock gate would then go
untimed. The skew stages and the slack report therefore read copies of the
sequential libraries without that condition, written to build/flow/liberty. The
earlier stages read the kit's libraries, so their shift-mode hold repair leaves
those registers to the skew stages.

A hold buffer is a buffer that a stage inserts to repair hold. Two steps do
so. ``repair_timing -hold`` names each buffer it inserts ``hold`` followed by a
number, and the skew_hold stage names the buffers it puts in front of scan
inputs ``hold_scan_in_`` followed by a number. No other step uses either name,
so the hold buffers are found by instance name on the final database. The
clock tree's delay buffers (``clk_core_delay_``, ``clk_core_trim_``,
``memory_trim_``, ``schedule_delay_`` and ``register_delay_``) move clock arrivals and are not hold
buffers. The share is the hold buffers' cell area over the standard-cell area,
taps, fill and decap excluded, as ``check_shares`` reports it, and it must stay
under 8%.

Verification
============

The specification and a reference model in Python come before the RTL. The
self-checking top-level testbench (SystemVerilog, Verilator) is written from the
Queenfish-HRE interface by someone other than the RTL's author, and computes the
expected sums in the fold order. Its runs are listed with the findings they
cover in the Queenfish-HRE design review. The reduction tree's message protocol
and the combine's pipeline with the presence crossing are model-checked in
Murphi before the combine's RTL is written.

Apart from the trial synthesis figures, none of the figures in this document
has been measured yet. The timing figures rest on the macro's typical-only view,
and the trial core rests on the plan's estimate of cell area.
