=======================
Queenfish-HRE interface
=======================

Queenfish-HRE takes lattice sites from the vector unit on its west edge, returns
FP64 inner products on the result stream beside them, and exchanges halo words
and reduction words with the link controller on its east edge. You configure and
start it through an AHB-Lite slave on the north edge. This document gives
everything that can be seen at the ports and registers, so that you can verify
the engine from it. How the engine is built is described in the Queenfish-HRE
specification.

Ports
=====

Each output comes straight from a flop, ``scan_out`` aside. Link port k carries
direction k in the order +x, -x, +y, -y, +z, -z, +t, -t.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 800 MHz.
   * - ``clk_fab``
     - in
     - 1
     - Fabric clock, 400 MHz, from the same PLL as clk_core, rising with each
       second rising edge of clk_core.
   * - ``clk_link``
     - in
     - 1
     - Link clock, 500 MHz, asynchronous to the other two.
   * - ``rst_core_n``
     - in
     - 1
     - Asynchronous, active low. Resets the core logic.
   * - ``rst_fab_n``
     - in
     - 1
     - Asynchronous, active low. Resets the registers and the slave.
   * - ``rst_link_n``
     - in
     - 1
     - Asynchronous, active low. Resets the link logic.

Site stream (west, clk_core)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``site_valid``
     - in
     - 1
     - A site is offered.
   * - ``site_ready``
     - out
     - 1
     - The engine can take a site.
   * - ``site_a``
     - in
     - 192
     - Vector a, three complex FP32 numbers. Colour c occupies bits
       [64c+63:64c], with the real part in [64c+31:64c] and the imaginary
       part in [64c+63:64c+32].
   * - ``site_b``
     - in
     - 192
     - Vector b, laid out as site_a.
   * - ``site_coord``
     - in
     - 32
     - Coordinates, x [7:0], y [15:8], z [23:16], t [31:24], unsigned.
   * - ``site_rid``
     - in
     - 4
     - Reduction ID.

Result stream (west, clk_core)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``result_valid``
     - out
     - 1
     - A result is offered.
   * - ``result_ready``
     - in
     - 1
     - The vector unit takes the result.
   * - ``result_data``
     - out
     - 64
     - The FP64 result.
   * - ``result_rid``
     - out
     - 4
     - Its reduction ID.

Link transmit (east, clk_link)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``link_tx_valid``
     - out
     - 8
     - Bit k is high when port k offers a word.
   * - ``link_tx_ready``
     - in
     - 8
     - Bit k is high when the link controller can take port k's word.
   * - ``link_tx_data``
     - out
     - 512
     - Port k's word in bits [64k+63:64k].
   * - ``link_tx_class``
     - out
     - 48
     - Port k's class in bits [6k+5:6k], with the kind in [6k+5:6k+4] and
       the rid in [6k+3:6k].

Link receive (east, clk_link)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``link_rx_valid``
     - in
     - 8
     - Bit k is high when a reduction word arrives on port k.
   * - ``link_rx_data``
     - in
     - 512
     - Port k's word in bits [64k+63:64k].
   * - ``link_rx_tag``
     - in
     - 40
     - Port k's tag in bits [5k+4:5k], with the broadcast flag in [5k+4] and
       the rid in [5k+3:5k].

AHB-Lite slave (north, clk_fab)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_sel``
     - in
     - 1
     - Slave select (HSEL).
   * - ``ahb_addr``
     - in
     - 12
     - Byte address (HADDR).
   * - ``ahb_trans``
     - in
     - 2
     - Transfer type (HTRANS).
   * - ``ahb_write``
     - in
     - 1
     - Write (HWRITE).
   * - ``ahb_size``
     - in
     - 3
     - Transfer size (HSIZE). Only 2 (32 bits) is accepted.
   * - ``ahb_burst``
     - in
     - 3
     - Burst type (HBURST). Ignored.
   * - ``ahb_prot``
     - in
     - 4
     - Protection (HPROT). Ignored.
   * - ``ahb_mastlock``
     - in
     - 1
     - Locked transfer (HMASTLOCK). Ignored.
   * - ``ahb_wdata``
     - in
     - 32
     - Write data (HWDATA).
   * - ``ahb_ready``
     - in
     - 1
     - Bus ready (HREADY). An address phase is sampled only when it is high.
   * - ``ahb_readyout``
     - out
     - 1
     - Slave ready (HREADYOUT).
   * - ``ahb_rdata``
     - out
     - 32
     - Read data (HRDATA).
   * - ``ahb_resp``
     - out
     - 1
     - Response (HRESP), 0 OKAY, 1 ERROR.

Scan (north)
------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Held at 0 in functional mode. It also holds the clock
       gates open.
   * - ``scan_in``
     - in
     - 32
     - Chain inputs.
   * - ``scan_out``
     - out
     - 32
     - Chain outputs, stitched by the flow. The RTL ties them to 0.

In shift mode the 100 MHz test clock arrives on all three clock pins.

Starting a run
==============

You configure the engine while ``CTRL.run`` is 0 and then set run. When the core
sees run rise, it copies the configuration (EXTENT, GATHER, TREE and all
IDCFG registers), computes the lattice volume V = X x Y x Z x T and the target
counts in a few cycles, and opens all 16 IDs (OPEN reads 0xFFFF). The core then takes sites.
Configuration writes are refused while run is 1, so the copy matches the
registers for the whole run. IDs stay open from one reduction to the next until
run is cleared or an ID is aborted.

Halo words carry the gathered ID in their class. Until run next rises, queued
halo words carry the gathered ID of the last run. From the rise on, words still
queued from an earlier run carry the new run's gathered ID, or 0 when the new
run gathers no ID. Before you set run with another gathered ID, or with none,
the link controller must have taken every halo word of the previous run. The
ID is a static signal toward clk_link and is not synchronized.

The target count of an ID depends on its parity setting: V for the whole
lattice, (V + 1) >> 1 for the even sites and V >> 1 for the odd sites. A site's
parity is (x + y + z + t) mod 2, even when 0. An odd-parity ID on a lattice of one
site has a target of 0 and never completes, so you must not use it.

Site stream
===========

A site is transferred at a rising clk_core edge where ``site_valid`` and
``site_ready`` are both high. ``site_ready`` comes from a flop behind a two-entry
skid buffer, and is low while the core is in reset and while both entries are
full. Sites leave the skid buffer only while run as seen by the core is 1, the
engine is not stopping and the configuration copy is complete, and not while
the intake is stalled by a drain or by the gather. A site offered while run is
clear or during a stop therefore waits in the skid buffer, ``site_ready`` falls
once two sites wait there, and the waiting sites are issued in the next run. A
site offered while ``site_ready`` is low waits and is never lost.
``site_valid`` may fall before its site is transferred.

Each site belongs to the run under which it was transferred. Run falls at the
clk_fab edge at which the write that clears it takes effect, or at which
``rst_fab_n`` reaches the registers. A site transferred at that edge or earlier
belongs to the run that ends. The core sees the fall one clk_core cycle later and
then drops those of these sites that still wait in the skid buffer. A dropped site
is not counted or gathered and sets no flag. A site being issued is not dropped
but completed and counted, as described in Stopping a run. A site transferred at
any later clk_core edge waits for the next run. The sites are dropped at every
fall of run, also when no stop starts.

The intake counts the sites of each ID in the order they are accepted, and the
site whose count reaches the target is the last of that reduction. The count then
returns to zero and the next site of that ID starts a new reduction. A site whose
parity differs from its ID's parity setting (even or odd) is still counted and
accumulated, and sets ``FLAGS.parity_error``. Coordinates are not checked
against the extents. A site of a closed ID is accepted and discarded, is not
counted or gathered, and sets ``FLAGS.site_closed``.

Products and slots
------------------

A site gives six real products p = 0 to 5. Product p takes colour c = p >> 1 and
part p & 1 (0 real, 1 imaginary), that is bits [64c+32(p&1)+31 : 64c+32(p&1)] of
site_a and of site_b. For kind 0 (Re<a,b>) the product is a x b of that word, and
for kind 1 (abs(a)^2) it is a x a.

The intake issues a site over C = 6/L cycles. In issue cycle k (0 to C-1) lane j
takes product k x L + j, and all lanes use slot (C x n + k) mod 6, where n counts
the sites of that ID from 0 within the current reduction. With L = 2 and C = 3 a
site takes one issue cycle per colour, and the products are laid out as below.

.. list-table:: Products and slots at L = 2
   :header-rows: 1
   :widths: 10 14 14 14 24 24

   * - Lane
     - Cycle 0
     - Cycle 1
     - Cycle 2
     - Slots 0, 1, 2 hold
     - Slots 3, 4, 5 hold
   * - 0
     - p0 (c0 re)
     - p2 (c1 re)
     - p4 (c2 re)
     - p0, p2, p4 of the sites with even n
     - p0, p2, p4 of the sites with odd n
   * - 1
     - p1 (c0 im)
     - p3 (c1 im)
     - p5 (c2 im)
     - p1, p3, p5 of the sites with even n
     - p1, p3, p5 of the sites with odd n

Lane 0 thus accumulates the real parts and lane 1 the imaginary parts, and slot
s of lane j holds product 2(s mod 3) + j.

A slot depends only on the site's place within its reduction, not on the
cycle, so stalls cannot move a product to another partial, and a result is
bit-reproducible for a given site order.

Arithmetic
==========

Products
--------

A product of two FP32 numbers is formed exactly as an FP64 number. It does not
round, overflow or become subnormal. Subnormal FP32 inputs are normalised
exactly. The sign is the XOR of the input signs.

.. list-table:: Special products
   :header-rows: 1
   :widths: 50 50

   * - Inputs
     - Product
   * - either input NaN, or infinity x zero
     - canonical NaN 0x7FF8_0000_0000_0000
   * - infinity x nonzero finite, or infinity x infinity
     - infinity with the XOR sign
   * - zero x finite
     - zero with the XOR sign

Additions
---------

Each addition is IEEE 754 binary64 addition, rounded to nearest even, with
subnormal inputs and results handled exactly (no flush to zero), and overflow to
a signed infinity. x + (-x) gives +0, (-0) + (-0) gives -0 and (+0) + (-0) gives
+0. Any NaN input, or infinity plus the opposite infinity, gives the canonical
NaN 0x7FF8_0000_0000_0000. NaN sign and payload are not propagated.

A fresh slot reads +0.0, and the first product of a slot is added to it. Because
every sum starts from +0.0, a result is never -0.0.

Fold order
----------

Sums are formed in this order, with each + an addition as above.

1. Slot accumulation. The products of one {rid, lane, slot} are added in issue
   order to the slot's value, the first to +0.0. Lane j's slot s gives partial
   P[6j + s]. A slot that received no product gives +0.0.
2. Lane fold. The m = 6L partials are folded pairwise. While m > 1, Q[k] =
   P[2k] + P[2k+1] for k < m/2 (integer division), and if m is odd
   Q[m/2] = P[m-1]. Then P = Q and m becomes the number of Q values. The lane
   sum S is the last P[0].
3. Child adds. For each link j from 0 to 7 that is in the child mask,
   S = S + C[j], where C[j] is the partial received from child j.

At L = 2 there are 12 lane partials, and the lane fold has four levels and 11
additions::

   S = (((P0+P1) + (P2+P3)) + ((P4+P5) + (P6+P7))) + ((P8+P9) + (P10+P11))

Each first-level add therefore sums two adjacent slots of one lane.

Tree roles
==========

TREE sets the node's role in the global reduction tree.

.. list-table:: Tree roles
   :header-rows: 1
   :widths: 20 40 40

   * - Role
     - Link words sent
     - Result returned
   * - root
     - S as a broadcast (kind 2) on every child port, if there are children
     - S
   * - non-root
     - S as a partial (kind 1) on the parent port, then the broadcast B received
       from the parent, as kind 2 on every child port
     - B

A non-root node waits for B in the child buffer's entry for its parent link. The
order in which the result stream and the link ports deliver one reduction's
outcome is free.

Every node of the tree must end its reductions in the same order of IDs. A drain
waits until the previous reduction of its ID has finished at this node, and the
intake stalls meanwhile, so two nodes that end two IDs in different orders wait
for each other forever. For example, a node that takes sites of r, r, s and a
sibling that takes s, s, r, where each site is a whole reduction, both stall on
their second reduction, and the parent can broadcast neither ID. This is the
rule that MPI sets for collective operations, and a solver that runs the same
code on every node keeps it.

You must start the tree's runs from the root down, setting run on a node only
after its parent has set run. A node discards every stored word of a closed ID,
so a child that starts and finishes a reduction before its parent has set run
loses its partial at the parent, and that reduction never completes.

Result stream
=============

A result is transferred at a rising clk_core edge where ``result_valid`` and
``result_ready`` are both high. ``result_data`` and ``result_rid`` hold while
``result_valid`` is high and ``result_ready`` is low. Each completed reduction
gives one result, and an aborted or discarded reduction gives none.

Result order
------------

Results leave in the order in which the combine grants them, one at a time. A
result is granted as soon as its reduction completes, unless four results are
already granted and not yet transferred (three in the result queue, which is the
result output register and the two registers behind it, and one on its way into
the queue). Later results wait in the combine. Each time a granted
result is transferred, one waiting result is granted in round-robin order over
IDs, which is the first waiting ID above the ID granted last, or the lowest
waiting ID when there is none above it.

For example, suppose that IDs 3, 7, 11, 5, 1 and 9 complete in that order while
``result_ready`` is low. IDs 3, 7, 11 and 5 are granted as they complete, and
IDs 1 and 9 wait. When ``result_ready`` rises, the results leave in the order 3,
7, 11, 5, 9, 1.

After ``rst_core_n`` the arbiter starts as if ID 15 had been granted last.
``rst_link_n``, ``rst_fab_n`` and a stop leave the ID granted last unchanged,
and a result that is discarded after its grant still counts as granted. None of
these cases can be seen at the pins, because results wait together only behind
four granted ones, and a stop or a link reset discards every waiting result.

Link transmit
=============

A word is transferred on port k at a rising clk_link edge where
``link_tx_valid[k]`` and ``link_tx_ready[k]`` are both high. Data and class hold
while the word waits.

.. list-table:: Word kinds
   :header-rows: 1
   :widths: 8 22 35 35

   * - Kind
     - Word
     - Data
     - rid
   * - 0
     - halo word
     - word w of a gathered site
     - the gathered ID
   * - 1
     - partial, up to the parent
     - the node's sum S
     - the reduction's ID
   * - 2
     - broadcast, down to a child
     - the reduction's result
     - the reduction's ID
   * - 3
     - halo word voided by a reset
     - 0
     - 0

Halo framing
------------

A gathered site is sent as three halo words, w = 0, 1, 2, where word w is bits
[64w+63:64w] of site_a (colour w, real part in [31:0], imaginary part in
[63:32]). Each port sends the sites that match its face in the order they were
accepted. Words of kinds 0 and 3 count toward a site's three words.

If a core reset clears a send FIFO while a site is partly sent, the port completes
the site with kind-3 words, so that the receiving end stays in step. A link reset
restarts framing at both ends, and no kind-3 words are sent for it.

Reduction words
---------------

A reduction word goes ahead of halo words waiting on the same port. It can go out
at a site boundary or between two halo words of one site. Two reduction words on
one port are transferred at least 8 clk_link cycles apart, counted from one
transfer cycle to the next. Halo words have no spacing and can leave one a cycle.

Link receive
============

The receive ports have no ready. A word arrives on port k at a rising clk_link
edge where ``link_rx_valid[k]`` is high, and only reduction words arrive. The
sender must keep the words on one port at least 8 clk_link cycles apart. Each
port has an input register and two words of storage, and one arbiter writes one
word a clk_link cycle, round robin over the ports, into the child buffer's entry
{rid, k}.

.. list-table:: Receive outcomes
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - the port's storage is full
     - dropped, ``PORTFLAGS.rx_overrun[k]`` and ``FLAGS.rx_overrun`` set
   * - entry {rid, k} still holds an earlier word
     - dropped, ``PORTFLAGS.rx_occupied[k]`` and ``FLAGS.rx_occupied`` set
   * - the link logic, or the core logic behind the child buffer, is in reset
     - dropped, ``FLAGS.rx_in_reset`` set
   * - a partial (flag 0) on a link in the child mask, for an open ID
     - kept until that ID's child add takes it
   * - a broadcast (flag 1) on the parent link of a non-root, for an open ID
     - kept until that ID's reduction takes it
   * - any other word (closed ID, sampled while the IDs were closed, another
       link, or the flag not matching the link's role)
     - released within 128 clk_core cycles of reaching the child buffer, which
       it reaches at most 18 clk_link cycles after its sample edge,
       ``FLAGS.rx_unexpected`` set

With the 8-cycle spacing, two words of storage and the one-a-cycle arbiter keep
all eight ports going at once without a drop.

Each port notes with every word whether the IDs were closed when it was sampled.
A word noted closed is never used, even when it is stored after run has risen
again. For the ports the IDs close when a stop starts, at an abort and at a core
reset. They open 4.5 ns to 10 ns after the clk_fab edge at which the write that
sets run takes effect, so a word sampled less than 4.5 ns after that edge is
discarded, one sampled 10 ns or more after it is kept, and one in between can be
either. This costs no word of the new run, because runs start from the root down
and a broadcast answers this node's own partial.

Face gather
===========

At most one ID has its gather enable set in IDCFG, and only its sites are
gathered, using the depth d from GATHER and the extents from the copy. A site
matches the +x face when x >= X - d and the -x face when x < d, and likewise for
y, z and t. A site can match several faces, and both faces of a short extent. It
is written into the send FIFO of every face it matches, and a site that matches
none is dropped.

Halo words are not dropped while the links accept them, except by the resets
described below. When a link holds back, its FIFO fills, the writer waits for
room, and the intake stalls.

Gather-on rate
--------------

With the gather on, a stretch of N sites of which Nf match the busiest face
takes at least max(3N, 4.8Nf) clk_core cycles at L = 2. The first term is the
intake, whose three cycles a site also cover the FIFO write port (three cycles a
boundary site), and the second is the link (three words at one a clk_link
cycle). The gather-on rate is therefore bound only by the link where a face is
crowded. On an 8^4 lattice at depth 3 in x-fastest order this bound is about
18,000 cycles, 68% of the gather-off rate, as derived in the Queenfish-HRE
specification, section Gather-on rate. Such a pass must take at most 18,400
clk_core cycles from the first to the last accepted site.

Registers
=========

AHB-Lite transfers
------------------

A transfer is an address phase sampled at a rising clk_fab edge with
``ahb_ready``, ``ahb_sel`` and ``ahb_trans`` NONSEQ or SEQ. SEQ is treated as
NONSEQ, so each beat of a burst is decoded on its own.

Every write has one wait state, in its own data phase. The first cycle of the
data phase has ``ahb_readyout`` low and ``ahb_resp`` low. ``ahb_wdata`` is
checked at the end of that cycle, and the write takes effect at that edge. The
response follows: one cycle of OKAY, or the two-cycle ERROR. A write therefore
takes two cycles of data phase when it is answered OKAY, also when IDLE follows
it. Reads and IDLE or BUSY transfers have no wait state, and a read is answered
in one cycle.

Because the next transfer's address phase is held while the write waits, it is
sampled after the write has taken effect. A read straight after a write
returns the new value, and a configuration write straight after the write that
sets run gets ERROR.

.. list-table:: Write then read
   :header-rows: 1
   :widths: 10 30 30 15 15

   * - Cycle
     - Address phase
     - Data phase
     - readyout
     - resp
   * - 1
     - write CTRL, sampled
     -
     - 1
     - 0
   * - 2
     - read STATUS, held
     - write CTRL, wait state (takes effect at the end)
     - 0
     - 0
   * - 3
     - read STATUS, sampled
     - write CTRL, OKAY
     - 1
     - 0
   * - 4
     - next, sampled
     - read STATUS, data valid
     - 1
     - 0

ERROR is the two-cycle AHB-Lite response: one cycle with ``ahb_readyout`` low and
``ahb_resp`` high, then one with both high. A read that gets ERROR has no wait
state before it, and a write that gets ERROR has its wait state first, which
makes three cycles of data phase. A transfer that gets ERROR has no effect. The
cases are these.

* ``ahb_size`` other than 2, or ``ahb_addr[1:0]`` not zero.
* An address not in the register map.
* A write to a read-only register (STATUS, OPEN, INFO).
* A write to EXTENT, GATHER, TREE or an IDCFG while ``CTRL.run`` is 1.
* A write with an illegal field value: a zero EXTENT field, a GATHER depth of 0,
  a TREE value with root 0 and the parent link in the child mask, or an IDCFG
  parity of 3.
* An IDCFG write that would leave two IDs with gather enable set.
* A write of run = 1 while run is 0 and ``STATUS[4:1]`` is not zero, or
  while a core reset holds the STATUS sample at 0 (Resets).

Writing CTRL with run unchanged is OKAY and has no effect. ``ahb_rdata`` is
defined in the cycle that completes an OKAY read, and is 0 for a transfer ignored
after a reset. Reserved bits read as 0 and ignore writes.

Register map
------------

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 10 9 18 10 12 32

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - [0]
     - run
     - RW
     - 0
     - Set to start a run, clear to stop it.
   * - 0x004
     - STATUS
     - [0]
     - run_seen
     - RO
     - 0
     - Run as seen by the core.
   * -
     -
     - [1]
     - intake_busy
     - RO
     - 0
     - A site being issued or in the gather, a site counted for any ID, a
       drain pending, or the configuration copy. Sites waiting in the skid
       buffer do not count.
   * -
     -
     - [2]
     - lanes_busy
     - RO
     - 0
     - An op in the lanes, and for 16 clk_core cycles after the last op.
   * -
     -
     - [3]
     - combine_busy
     - RO
     - 0
     - An ID not idle in the combine, a reduction word not yet transferred on
       every target port (also one that a core reset left in a port's output
       register), a granted result not yet transferred, a stored word not yet
       released, the receive ports settling after the IDs close (Aborts and
       closed IDs), or the core side of the two-clock structures in reset and
       the four clk_core cycles after it.
   * -
     -
     - [4]
     - stopping
     - RO
     - 0
     - A stop is in progress.
   * - 0x008
     - EXTENT
     - [7:0]
     - X
     - RW
     - 8
     - Extent in x, 1 to 255.
   * -
     -
     - [15:8]
     - Y
     - RW
     - 8
     - Extent in y, 1 to 255.
   * -
     -
     - [23:16]
     - Z
     - RW
     - 8
     - Extent in z, 1 to 255.
   * -
     -
     - [31:24]
     - T
     - RW
     - 8
     - Extent in t, 1 to 255.
   * - 0x00C
     - GATHER
     - [1:0]
     - depth
     - RW
     - 1
     - Face depth, 1 to 3.
   * - 0x010
     - TREE
     - [0]
     - root
     - RW
     - 1
     - This node is the root.
   * -
     -
     - [6:4]
     - parent
     - RW
     - 0
     - Parent link (ignored at the root).
   * -
     -
     - [15:8]
     - children
     - RW
     - 0
     - Child mask, bit j for link j.
   * - 0x040 + 4r
     - IDCFG r (r = 0 to 15)
     - [0]
     - kind
     - RW
     - 0
     - 0 Re<a,b>, 1 abs(a)^2.
   * -
     -
     - [2:1]
     - parity
     - RW
     - 0
     - 0 whole lattice, 1 even sites, 2 odd sites.
   * -
     -
     - [3]
     - gather
     - RW
     - 0
     - Gather this ID's sites.
   * - 0x080
     - FLAGS
     - [0]
     - rx_overrun
     - RW1C
     - 0
     - A receive word met full storage (link side).
   * -
     -
     - [1]
     - rx_occupied
     - RW1C
     - 0
     - A receive word met an occupied entry (link side).
   * -
     -
     - [2]
     - rx_unexpected
     - RW1C
     - 0
     - A stored word was unexpected (core side).
   * -
     -
     - [3]
     - site_closed
     - RW1C
     - 0
     - A site of a closed ID was discarded (core side).
   * -
     -
     - [4]
     - parity_error
     - RW1C
     - 0
     - A site's parity differed from its ID's setting (core side).
   * -
     -
     - [5]
     - rx_in_reset
     - RW1C
     - 0
     - A receive word was dropped in reset (link side, cleared only by
       rst_fab_n or a write).
   * -
     -
     - [6]
     - gather_dropped
     - RW1C
     - 0
     - A gathered site was dropped during a link reset (core side).
   * - 0x084
     - ABORTED
     - [15:0]
     - aborted
     - RW1C
     - 0
     - ID r was aborted by a link reset (core side).
   * - 0x088
     - PORTFLAGS
     - [7:0]
     - rx_overrun
     - RW1C
     - 0
     - Per port, as FLAGS.rx_overrun (link side).
   * -
     -
     - [15:8]
     - rx_occupied
     - RW1C
     - 0
     - Per port, as FLAGS.rx_occupied (link side).
   * - 0x08C
     - OPEN
     - [15:0]
     - open
     - RO
     - 0
     - ID r is open in the core.
   * - 0x0FC
     - INFO
     - [3:0]
     - lanes
     - RO
     - 2
     - Lane count L.
   * -
     -
     - [15:8]
     - version
     - RO
     - 0x04
     - Register map version.

The reset values of whole registers are EXTENT 0x0808_0808, GATHER 0x0000_0001,
TREE 0x0000_0001 and INFO 0x0000_0402, and 0 for the other registers.

Flags
-----

A flag is set by its event and cleared by writing 1 to it. FLAGS bits 0 and 1 are
set together with the matching PORTFLAGS bit and are cleared separately. Every
flag is held in clk_fab. When a flag's event reaches the register in the cycle of
the write that clears it, the event wins and the flag stays set.

A core-side event (rx_unexpected, site_closed, parity_error, gather_dropped and
each ABORTED bit) is taken at a rising clk_core edge, called E below. A read whose
address phase is sampled at E or later returns the flag. A link-side
event (rx_overrun, rx_occupied, rx_in_reset and PORTFLAGS) is counted at a clk_link
edge and crosses to clk_fab on its own. The counting edge follows the edge that
samples the dropped word on ``link_rx_valid`` as the table gives.

.. list-table:: Counting edge of a link-side event
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Counted at
   * - rx_overrun, rx_in_reset
     - the second clk_link edge after the sample edge
   * - rx_occupied
     - the fourth clk_link edge after the sample edge, and one edge later for
       each word that the arbiter takes before it, earlier words of the same
       port included (at most seven while every sender keeps the 8-cycle
       spacing)

A read whose address phase is sampled 10 ns (4 clk_fab cycles) or more after the
counting edge returns the flag. An earlier read may return either value. This
visibility bound is the same as in release 1.0.1.

A write that clears flags takes effect at the end of its data phase, like every
other write, and each bit that it clears is 0 from that edge on. The edge is
called W below. For a core-side bit, the edge E of the event decides whether the
write clears it.

.. list-table:: A clearing write and the core-side events of its bit
   :header-rows: 1
   :widths: 40 60

   * - Event taken at
     - Outcome
   * - W - 2.5 ns or earlier
     - cleared by the write
   * - W - 1.25 ns or later
     - kept, and read as 1 from E until a later write clears it

An event taken at W - 1.25 ns or at W falls in the clk_fab cycle of the write and
wins over the clear. For a link-side bit, the event's counting edge
decides whether the write clears it.

.. list-table:: A clearing write and the link-side events of its bit
   :header-rows: 1
   :widths: 40 60

   * - Counting edge
     - Outcome
   * - more than 10 ns (4 clk_fab cycles) before W
     - cleared by the write
   * - 10 ns to 7.4 ns before W
     - cleared or kept
   * - less than 7.4 ns before W, at W or after it
     - kept, and read as 1 from 10 ns after its counting edge until a later
       write clears it

So a read sampled after W returns 0 for each bit that the write cleared, unless
an event of that bit counted 10 ns or less before W has reached the register,
and no event is lost. This holds at any event rate, up to an event of every bit
on every clk_link cycle, and at any spacing of clearing writes, the same bit
included. No write waits for another.

``rst_fab_n`` clears every flag and discards every link-side event counted before
the pin rises. An event counted 6 clk_link cycles (12 ns) or more after the pin
rises is flagged as at any other time, and one counted between the rise and then
may be flagged or discarded. Hold ``rst_fab_n`` low for at least 7 rising clk_fab
edges, one more than in release 1.1, counting only the edges that sample the pin
low (a fall within an edge's setup time may miss that edge). After a shorter pulse
a link-side bit can be set, or read as unknown at power-up, in the first clk_fab
cycles after the reset without an event.

``rst_link_n`` alone and ``rst_core_n`` alone change no link-side flag and discard
no link-side event. Each receive word that arrives while either reset holds the
logic behind its port is counted as an rx_in_reset event, so rx_in_reset stays set
until ``rst_fab_n`` or a write of 1 clears it. Words already held in a port's
storage or in the child buffer's write stage when a reset arrives are lost without
a flag, and the IDs that they belong to are aborted or closed (Resets).

A core reset reaches the link side through the handshake of Resets, so the
receive ports drop words with rx_in_reset only from the clk_link edge at which
the link side enters reset. That edge comes up to 3 clk_link cycles after the
third clk_core edge that samples ``rst_core_n`` low. A word sampled between the
pin's fall and that edge can be stored and then cleared without a flag, as
stored words are. So can a word sampled in the few clk_link cycles between two
handshakes, when a second pulse comes while the first handshake ends. The core
reset closes every ID, so no result depends on such a word.
``rst_core_n`` clears the core-side flags and ABORTED, also when the core reset
lasts a single clk_core cycle, and each core-side event after the reset is
flagged. ``rst_fab_n`` drops the core-side events taken while it holds the
registers. Since a clear acts in clk_fab at the edge at which its write takes
effect, no clear is ever in flight, and no reset can hold or lose one.

Earlier versions
~~~~~~~~~~~~~~~~

INFO.version tells the releases apart. Software that reads version 0x01, 0x02
or 0x03 must allow for the behaviour below.

.. list-table:: Flags in earlier versions
   :header-rows: 1
   :widths: 12 88

   * - Version
     - Behaviour
   * - 0x03 (release 1.1.1)
     - The core-side flags and ABORTED are held in clk_core, and a clearing
       write acts at the two clk_core edges W + 1.25 ns and W + 2.5 ns. It
       clears every core-side event taken at W + 1.25 ns or earlier, those at W
       and W + 1.25 ns included, and keeps the later ones. A read returns a
       core-side flag only when its address phase is sampled after E. The
       link-side flags are as described above.
   * - 0x02 (release 1.1)
     - The link-side flags are held in clk_link, and each clear crosses to
       clk_link, acts at one clk_link edge within 4 clk_link cycles of the
       write and is acknowledged back. While the clear is in flight (at most 7 clk_fab
       cycles) the bit reads 0. A write that clears a bit whose clear is in
       flight is held until the acknowledge returns, and then acts up to 13
       clk_link cycles after the write took effect and reads 0 for up to 15
       clk_fab cycles. An event before the clk_link edge at which a clear acts
       is cleared with the flag, even when it came after the write took
       effect. ``rst_link_n`` clears the link-side flags except rx_in_reset,
       and ``rst_fab_n`` must be held low for at least 6 rising clk_fab edges.
       The core-side flags are as in 0x03.
   * - 0x01 (release 1.0.1)
     - As 0x02, but the bit is not masked while its clear travels, so a read up
       to 6 clk_fab cycles after the clearing write took effect can still
       return 1. Leave at least 8 clk_fab cycles between two writes that clear
       link-side bits, and do not take a read-back of 1 in that time as a new
       event.

Stopping a run
==============

Clearing run starts a stop, shown by ``STATUS.stopping``, if some ID is open.
The intake issues no more sites and drops the stopped run's sites that still wait
in the skid buffer (Site stream). A site already being issued is completed and
counted, and each ID with sites counted is drained with its partials discarded.
The combine drops all unfinished reductions. A result already in the result
queue (the result output register and the two registers behind it) is still
delivered. A fourth granted result is not yet in the queue and is discarded. A
reduction word already in the holding register or in a port's output register
is still sent. Sites already in the gather are still written to the FIFOs. No
other result or reduction word comes from the stopped
run. The stop ends once the last discarding drain has finished and the lanes and
the combine are idle, and all IDs close at that point. The busy bits stay set
until all of this is done, so a reduction word held at a port by
``link_tx_ready`` keeps combine_busy set until it is transferred.

Sites transferred after the clearing write has taken effect wait in the skid
buffer, with ``site_ready`` low once both entries are full, and are issued as the
first sites of the next run. The vector unit must therefore stop offering the old
run's sites before you clear run. It need not know which of the sites it has
transferred were issued, because none of them enters the next run.

When no ID is open, for example after a core reset with run still set or after
every ID has been aborted, clearing run starts no stop and
``STATUS.stopping`` stays 0. The waiting sites of the run are dropped all the same.

``STATUS.stopping`` is set one clk_core cycle after the clk_fab edge at which
the clearing write takes effect and stays set for at least two clk_core cycles,
which is one clk_fab cycle. STATUS is read through a sample taken in clk_core,
and a core reset holds the sample at 0 (Resets). A read straight after the
clearing write (address phase sampled 2.5 ns after the write took effect) still
returns run_seen = 1 and stopping = 0, and a transfer sampled 5 ns after it sees
stopping = 1. A write of run = 1 straight after the
write that clears it is judged at that point and therefore gets ERROR when a stop
has started. You can set run again once ``STATUS[4:1]`` reads 0, and the next run
starts with all slots fresh and all counts at zero.

Aborts and closed IDs
=====================

A link reset aborts every ID that is open while the reset is asserted in the
core, whether or not this node has started it. An aborted ID is closed at once,
its bit in ABORTED is set, its counted sites are discarded by a drain, and its
combine state is dropped. The reset can lose a word in flight toward this node
(a child's partial still in the child's holding register, or a broadcast on its
way down), and nothing at this node shows which IDs that word belonged to. An ID
that was kept open would then wait for the lost word forever. Aborting every
open ID turns each such hang into a flagged abort.

A closed ID stays closed until run next rises. Its sites are discarded with
``FLAGS.site_closed`` and its link words are discarded with
``FLAGS.rx_unexpected``. A core reset leaves all IDs closed as well.

Keeping aborted IDs closed protects the next reduction from stale words. A
parent that saw no reset can still send the broadcast of an aborted reduction,
and its tag carries only the ID and the broadcast flag. The receive ports
therefore note every word sampled while the IDs are closed, and such a word is
discarded even when it is stored after run has risen again (Link receive).

A word sampled just before the ports see a stop start can be stored some time
later. ``STATUS.combine_busy`` therefore stays set after a stop starts until
every such word has been stored and counts as stale. This wait ends 58 ns to
68 ns after the clk_fab edge at which the write that clears run takes effect,
and at most 84 ns after the one at which run was set. The scrubber then releases
the words, and combine_busy stays set until it has. A link reset and a core
reset empty the receive path, so after an abort the wait is short.

To recover, you must stop all nodes of the tree, and then wait until each
reports ``STATUS[4:1]`` as 0 and until the links have delivered the last words of
the stopped run, in either order. Then set run again on each node, from the root
down. A late word only has to be sampled before the write that sets run takes
effect. When it is stored after ``STATUS[4:1]`` has read 0, combine_busy is set
again until the word is released, and a write of run = 1 in that time gets
ERROR and must be repeated. A parent never broadcasts an ID before it has the
partial of each child, so a broadcast that arrives before this node has sent its
partial can only be stale.

A word dropped with ``FLAGS.rx_in_reset`` during a core reset is lost in the
same way. The core reset leaves every ID closed, so that reduction is not
completed either. When you see ``rx_in_reset``, stop and restart the tree as
above.

Resets
======

Each reset can be asserted alone. A reset reaches its domain two cycles
after the pin falls and leaves it two cycles after the pin rises. A pulse acts
as the table says however short it is, as long as at least one rising edge of
the pin's own clock samples it low. A pulse that no edge samples has no effect.

The send FIFOs, the child buffer and the holding register each have a side in
clk_core and a side in clk_link. ``rst_core_n`` and ``rst_link_n`` each reset
both sides through a handshake between the two clocks, and neither side leaves
reset before the other has been reset. The other domain's side is therefore
reset a few cycles after the pin falls, and the link logic can stay in reset
for some cycles after the pin rises (Quiet time after a reset).

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What is reset
     - What traffic and software see
   * - ``rst_core_n``
     - Intake, lanes, gather, combine, core-side flags, ABORTED and OPEN.
       Both sides of the send FIFOs, of the child buffer and of the holding
       register.
     - ``site_ready`` and ``result_valid`` are low, and a result in the
       output register is lost. Queued halo words and stored child words are
       lost, and a partly sent halo site is completed with kind-3 words. A
       word already in a port's output register when the reset arrives is
       still sent as it is. STATUS reads 0 while the core reset holds its
       sample, from the third rising clk_core edge after the pin falls,
       counted from the first that samples it low, to the third after it
       rises. After that, a reduction word among them keeps
       ``STATUS.combine_busy`` set until it has been transferred, so a write
       of run = 1 gets ERROR until then, and the word is never taken for a
       word of the next run. Receive words are dropped with ``rx_in_reset``.
       Sites waiting in the skid buffer are lost. ``run_seen`` follows run
       after the reset, but no ID opens until run is cleared and set again,
       so with run still 1 the sites offered after the reset are accepted
       and discarded with ``site_closed``. With run 0 they wait in the skid
       buffer. A rise of run while the core is in reset is not seen.
   * - ``rst_link_n``
     - Link ports and the gather's word count. Both sides of the send FIFOs,
       of the child buffer and of the holding register. No flag.
     - ``link_tx_valid`` is low. Queued halo words, stored child words and a
       pending reduction word are lost, and framing restarts. Receive words
       are dropped with ``rx_in_reset``. Words already held in a port's
       receive storage are lost without a flag, as stored child words are,
       and the abort of every open ID below shows the loss. The gather abandons the site it is
       writing and drops gathered sites with ``gather_dropped``. Every open ID
       is aborted and closed, so later sites are discarded with
       ``site_closed`` until run is cleared and set again.
   * - ``rst_fab_n``
     - All registers and the slave. All flags, ``rx_in_reset`` and ABORTED
       included.
     - ``ahb_readyout`` is high and ``ahb_resp`` low. Run falls, so the core
       stops as described in Stopping a run. The core keeps its copy of the
       configuration until the stop closes the IDs.

Quiet time after a reset
------------------------

Times are counted from the rise of the pin, and after a short pulse also from
the first edge that samples the pin low. The testbench must drive the pin so
that it does not rise within setup or hold of a clock edge. The figures allow
each synchronizer inside the engine one late resolution.

.. list-table:: Quiet times
   :header-rows: 1
   :widths: 14 20 30 36

   * - Reset
     - Interface
     - Quiet time
     - A transfer in the quiet time
   * - ``rst_fab_n``
     - AHB-Lite
     - the first 2 rising clk_fab edges
     - Ignored: OKAY, no wait state, no effect, read data 0. The first
       transfer to take effect has its address phase sampled at the third
       edge.
   * - ``rst_link_n``
     - link receive
     - up to the later of two rising clk_link edges: the third after the
       rise, and the eleventh counted from the first edge that samples the
       pin low
     - Dropped with ``rx_in_reset``. A word sampled at that edge or later is
       stored. After a pulse that 8 or more edges sample low, that is the
       third edge after the rise.
   * - ``rst_link_n``
     - link transmit
     - until the link logic leaves reset, at the edge of the row above
     - ``link_tx_valid`` stays low.
   * - ``rst_link_n``
     - AHB-Lite, a write that sets run
     - up to 3 clk_core cycles after the edge of the link receive row
     - The core opens the IDs, and the link reset aborts them at once
       (Aborts and closed IDs).
   * - ``rst_core_n``
     - link receive
     - up to 5 clk_link cycles after the later of two rising clk_core edges:
       the third after the rise, and the fifteenth counted from the first
       edge that samples the pin low
     - Dropped with ``rx_in_reset``. A word sampled at or after the end of
       that time is stored. After a pulse that 12 or more edges sample low,
       the time ends 5 clk_link cycles after the third clk_core edge after
       the rise.
   * - ``rst_core_n``
     - site stream
     - until ``site_ready`` rises, at the third rising clk_core edge at the
       earliest
     - The site waits and is never lost.
   * - ``rst_core_n``
     - result stream
     - while the core is in reset
     - ``result_valid`` stays low.

A reset of one domain leaves the other interfaces working. An AHB transfer in the
first cycle after ``rst_core_n`` or ``rst_link_n`` rises is answered as at any
other time, and a receive word in the first cycle after ``rst_fab_n`` rises is
stored as at any other time.

Where requests meet
===================

The table lists each place where two requests can meet on one address or
resource, with the outcome or the statement that the order is free.

.. list-table:: Where requests meet
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Two IDs end together.
     - Their drains run one after the other, and the order is free. The first
       drain op of a set is issued at least 16 clk_core cycles after the
       last drain op of the previous set. The intake stalls during each drain and while a
       drain waits.
   * - A drain waits for a busy combine.
     - The intake stalls until the combine can take a set of lane partials
       and the ID's combine state is idle. ``site_ready`` falls once the skid
       buffer is full, and no site is lost. Sites of the next reduction of
       the same ID accumulate meanwhile.
   * - Fold and child adds want the combine's adder in one cycle.
     - The fold goes first, then child adds of IDs whose next child word is
       present, round robin over IDs as for results, except that
       ``rst_link_n`` also restarts the arbiter as ``rst_core_n`` does. The
       order does not change any sum, because each ID's adds keep the fold
       order.
   * - Two reduction words want the holding register.
     - One at a time, round robin over IDs as for results, except that
       ``rst_link_n`` also restarts the arbiter as ``rst_core_n`` does.
   * - Two results are ready.
     - One at a time through the output register, in the order given in
       Result order.
   * - A reduction word and a halo word on one port.
     - The reduction word goes first, at a site boundary or between halo
       words, subject to the 8-cycle send spacing.
   * - Several link ports write the child buffer in one cycle.
     - Round robin, one word a clk_link cycle. The order is free, because
       each port writes only the entries of its link.
   * - A word arrives for an entry still present.
     - Dropped, ``rx_occupied`` set for the port.
   * - A receive word meets full storage.
     - Dropped, ``rx_overrun`` set for the port.
   * - A configuration write while run is 1.
     - ERROR, no effect.
   * - An IDCFG write would enable the gather of a second ID.
     - ERROR, no effect.
   * - A write of run = 1 while the engine is busy.
     - ERROR, no effect.
   * - An AHB transfer straight after a write.
     - The write's own data phase has the wait state, and the write takes
       effect at its end. The next transfer's address phase is sampled after
       that, so it sees the write's effect and has no wait state of its own.
   * - A bank read and write of one address in one cycle.
     - Cannot happen, as shown below.
   * - A send FIFO or child buffer read and write of one entry.
     - Cannot happen, as shown below.
   * - A late word sampled while the IDs are closed.
     - Discarded, ``rx_unexpected`` set, also when it is stored after run
       rises again.
   * - A site for a closed ID.
     - Accepted and discarded, ``site_closed`` set.
   * - A site offered while run is clear or during a stop.
     - Waits in the skid buffer and is issued in the next run.
   * - Run is cleared while no ID is open.
     - No stop starts.
   * - Run falls while sites wait in the skid buffer.
     - The sites transferred up to the clk_fab edge at which run falls are
       dropped without a flag, except a site being issued, which is completed
       and counted. A site transferred later waits for the next run.
   * - A clearing write meets an event of the same flag that reaches the
       register in the same clk_fab cycle.
     - The event wins and the flag stays set.
   * - Two writes clear the same link-side bit, at any spacing.
     - Each acts at the edge at which it takes effect (Flags).
   * - A stop meets a result in the result queue (the output register or the
       two registers behind it) or a word in the holding register.
     - The result is delivered and the word is sent. combine_busy stays set
       until the word is transferred on every target port.
   * - A link reset meets a site being written into the FIFOs.
     - The site is abandoned. The FIFOs publish only whole sites, so the link
       does not send part of it.
   * - A core reset meets a site partly sent.
     - The port completes the site with kind-3 words.
   * - Run rises while the core is in reset.
     - Not seen, and all IDs stay closed.

Bank accesses
-------------

An op reads its {rid, slot} at E0 and writes it at E5. A read of the same address
at E5 would need an op of the same ID and slot issued five cycles after the
first. Consecutive issue cycles of one ID use consecutive slots, so one
{rid, slot} is used at most once in six issue cycles, and stalls only widen the
gap. The drain of an ID reads its slots in the order (s_last + 1) mod 6 to
s_last, one a cycle right after the last site's ops, so each drain read comes six
cycles after the last update of its slot. A drain read marks the slot fresh
without a write, and the next reduction's first write to that slot comes at least
five cycles after that op's read, which is after the drain read.

FIFO and child buffer accesses
------------------------------

A send FIFO's read side reads only words below the write pointer that has crossed
into clk_link, and that pointer moves only after a whole site has been written.
The write side writes only into words that the crossed read pointer shows as
free, which is after they were read. The child buffer's core side reads an entry
only after its write toggle has crossed into clk_core, and the link side writes
an entry only after the release toggle has crossed back. Neither memory reads an
entry while it is being written.
