===========================
Queenfish-HRE design review
===========================

Before design work the Queenfish-HRE plan was reviewed against the requirements
alone, by working concrete cases through it and recomputing its budgets. Findings
R1 to R11 come from that review and S1 to S4 from a second review of the revised
plan. Each case below held against the plan, and the plan was changed as the
table states, with no requirement eased.

The bench runs are named by their ``+test=`` argument. Every run named in the
last column is in the bench and passes in the sign-off of release 1.0.1 (r13).
The table was written before those runs, and the runs have not been read again
case by case against it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ready input that is registered is seen a cycle after the output
       register has already reloaded, so a word is sent twice while ready stays
       high or lost when it falls. The result stream and the AHB slave fail
       the same way.
     - high
     - The ready inputs drive the load enables of the output registers, and
       the AHB address phase is decoded into the response registers.
     - test=ready (random ready on the result stream and the link ports),
       test=ahb (IDLE, back-to-back reads, write while running)
   * - R2
     - A synchronous reset does not reach flops behind a closed clock gate.
       Gated lane state stays X after power-up, and a link reset on an empty
       FIFO with its read gate closed leaves a stale read pointer.
     - high
     - Each gate's enable is forced on during its domain's reset, and the
       synchronizers and wake-up compares run on ungated clocks.
     - The four-state reset simulation (Icarus) with all enables low through
       reset, test=reset_link (one boundary site after a link reset on an
       empty gated FIFO gives three words)
   * - R3
     - A link reset after word 0 of a site bound for two ports leaves all
       later sites on those ports two words out of step. The same reset loses a
       partial that the combine has marked as sent, and that ID hangs at all
       nodes above.
     - high
     - The FIFOs publish their write pointer a whole site at a time, the link
       reset clears the gather's word count, and every open ID is aborted,
       closed and flagged.
     - test=reset_link
   * - R4
     - A boundary site needs three cycles of the gather's writer against two
       cycles a site. An 8^4 pass takes about 11,000 cycles at depth 1 and
       12,300 at depth 3 instead of 8,192, and the throughput run had the
       gather off.
     - high
     - A queue of two sites ahead of the writer, the gather-on rate stated with
       its write-port and link limits, and a gather-on phase in the workload.
       With two lanes the writer keeps up with the intake, and the rate is
       bound only by the link where a face is crowded.
     - test=workload (depth-3 phase, ``FIGURE gather_cycles``), test=gather
       (depths 1 to 3 with link back-pressure)
   * - R5
     - The holding register sends a port's reduction words 4 to 6 clk_link
       cycles apart. A root with eight children and several IDs ending
       together overfills its receive registers, drops a partial, and that ID
       never completes.
     - high
     - Each port keeps 8 clk_link cycles between the reduction words it sends
       and holds two received words, and the spacing is stated for both
       directions.
     - test=tree (child mask 0xFF, eight child models at the block's spacing,
       two, four and eight IDs ending together)
   * - R6
     - A receive word in the first clk_link cycle after a link reset, or before
       the link side leaves a core reset, is lost without a flag. An AHB write
       in the first clk_fab cycle after a fabric reset can be dropped.
     - medium
     - A quiet time and a first-cycle outcome on each interface after each
       reset, ``ahb_readyout`` high through reset, and a sticky
       ``rx_in_reset`` flag that the core and link resets leave alone.
     - test=reset_core, test=reset_link, test=reset_fab
   * - R7
     - An extents write answered OKAY with the engine idle can finish after
       the first site is taken, so the core uses the old extents and the
       reduction ends at the wrong count.
     - medium
     - Sites are taken only while run is set, the configuration is copied when
       run rises, and configuration writes while run is set get ERROR.
     - test=ahb (a configuration write overlapping the first site by one
       cycle)
   * - R8
     - An even-odd preconditioned solve streams 2,048 even sites of an 8^4
       lattice, the count never reaches 4,096, and no drain starts.
     - medium
     - A parity setting per ID sets the target count, and a site of the other
       parity sets ``parity_error``.
     - test=parity (two interleaved IDs over the even sites)
   * - R9
     - With one global face depth, two interleaved IDs put both vectors'
       boundary words into the same FIFOs with nothing to tell them apart.
     - medium
     - A gather enable per ID, at most one ID gathered, and the ID in each
       halo word's class.
     - test=gather (two interleaved IDs at depth 1, one gathered, checked
       against the reference model)
   * - R10
     - 7,000 + 3,370 um2 over the plan's 112 x 168 um core is 55.1%, and taps
       add about 0.8%, so the plan's core does not give 54%.
     - low
     - The core is derived from the netlist's area with scan flops and
       taps, and the specification writes out the arithmetic (114 x 171 um at
       trial with three lanes, 112.5 x 168.75 um with two).
     - Utilization in scripts/check_floorplan.py in CI
   * - R11
     - SDFHx1 at SS needs 73 to 100 ps of clock-to-QN and 15 to 33 ps of setup
       in LVT, more in RVT, against the 80 ps that the stage budget allowed.
     - low
     - 120 ps a stage for the flop, flops in LVT, about 1,000 ps of logic a
       stage.
     - The trial placement's worst paths on a multiplier stage, recorded in
       runs/
   * - S1
     - A link reset aborts ID 3 at a non-root node after it has sent its
       partial. The parent saw no reset and later sends the old broadcast,
       which the next ID 3 reduction takes as its own, so all later ID 3
       results are one reduction old. A core reset does the same.
     - high
     - An aborted ID stays closed, with its sites and link words discarded and
       flagged, until run next rises, and IDs stay closed after a core reset.
       You stop the tree and let the links drain before setting run again.
     - test=reset_link, test=reset_core (a late broadcast after the abort or
       the core reset)
   * - S2
     - A child's ID 5 partial is already stored when a link reset clears the
       child buffer. ID 5 has no word in flight, so it is not aborted, and the
       combine later waits for the lost word while the child waits for the
       broadcast.
     - high
     - A link reset aborts and closes every open ID, including those with
       sites counted or child words stored, and flags each in ABORTED.
     - test=reset_link
   * - S3
     - Run is cleared after 3,000 of 4,096 sites of ID 2 and then set again.
       The old count and partials remain, so the new reduction ends early with
       the old sites in its sum, or never ends on a smaller lattice.
     - high
     - Clearing run is a stop that discards unfinished reductions in the
       intake, lanes and combine. Busy bits show it, and run = 1 gets ERROR
       until the engine is idle.
     - test=stop
   * - S4
     - A write that sets run is followed at once by an extents write, whose
       response is formed while run still reads 0. It gets OKAY, the core
       copies the old extents, and the new value is written or lost silently.
       A read straight after a write returns the old value.
     - medium
     - Every write has one wait state, in its own data phase. The write data
       is checked at the end of that cycle and takes effect at that edge, and
       then OKAY or the two-cycle ERROR follows. The next transfer's address
       phase is sampled after the write has taken effect, so it sees the new
       state and a read returns the new value. A write followed by IDLE takes
       two cycles, and reads and IDLE transfers have no wait state.
     - test=ahb (run then configuration, clear run then configuration, write
       then read of one register)
   * - M1
     - A child loads its partial into its holding register and its link to the
       parent is then reset. The parent has counted no site of that ID and
       holds no word for it, so it keeps the ID open and later waits for the
       lost partial forever, while the child has aborted.
     - high
     - A link reset aborts and closes every open ID at both ends of the link,
       whether or not it is in progress.
     - Message model, run tree_link_reset; test=reset_link
   * - M2
     - A word of an abandoned reduction is still stored in the child buffer
       when software, seeing every node idle, sets run again. The next
       reduction of that ID adds the stale word.
     - high
     - Combine busy (``STATUS[3]``) stays set while any stored entry is one
       that no open ID expects, so run = 1 gets ERROR until the scrubber has
       released it.
     - Message model, run tree_core_reset; combine model; test=stop

Hand-off review, release 1.0.1
==============================

Release 1.0 (r12) was read again as a top-level owner reads a hand-off. The
four findings below changed the views, the constraints and the integration
notes. The layout changed only by the hold repair that H2 needs.

.. list-table:: Hand-off findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The models' clock tree figures were late arrivals with the 5% derate
       and the clock pin's driving cell, and the min figure was the smallest
       late arrival, while the arcs have neither derate nor driver. A top
       level that applies its own on-chip variation counts the derate twice,
       and counts a driver stage that its own tree replaces. In r12 the SS
       clk_core figures were 314.8 and 328.0 ps against 284.9 and 306.6 ps
       taken as the arcs are.
     - medium
     - The figures are taken in each corner's own session with the derates
       reset and an ideal clock pin, min from early and max from late
       arrivals. The integration notes give both sets.
     - ``make check-views`` compares every figure with a timer run on the
       netlist and SPEF under the same conditions, within 0.1 ps. On r12's
       old models all 24 figures fail (by up to 29.9 ps), and on r13's
       models all pass.
   * - H2
     - The integration notes asked the chip to deliver clk_core and clk_fab
       together and the three pins in shift mode within 3.4 ps. With 50 ps
       between the pins, r12 misses hold at FF by 31.7 ps on 70 clk_fab to
       clk_core endpoints in func mode, and in shift mode by 31.6 ps at SS
       and 35.7 ps at FF on 11 and 93 endpoints (scan_in to SI and
       functional outputs), once shift mode no longer times D pins.
     - high
     - 50 ps of skew is stated in both modes, and shift mode times no D pin
       of a scan flop, which no shift cycle captures. The skew_func and
       skew_shift stages repair hold on the routed database.
     - Sign-off timing of r13 with the skew in both modes, and the scan
       shift check with each pin 50 ps late (its self-test sees a chain
       joined across two pins break), runs/r13_pin_skew.rst.

   * - H3
     - The views held ``queenfish_hre_slow.spef`` and
       ``queenfish_hre_fast.spef``, one extraction under two names, and a
       top-level owner expects two RC corners from them.
     - low
     - One file, ``queenfish_hre_nominal_rc.spef``. ``make views`` stops if
       sign-off's SS and FF extractions differ in anything but their dates.
       The views table, the integration notes and the README say that FF
       timing uses the same RC.
     - ``make views`` on r13.
   * - H4
     - The integration notes gave pin counts from r11 and other figures from
       before the release run.
     - low
     - Every figure in the integration notes names the release run it came
       from.
     - Review of doc/integration.rst against runs/r13_pin_skew.rst.

Review of the release 1.1 change
================================

The change to the link-side flag clears was reviewed from the changed interface
and specification and the RTL patch alone, by working cases cycle by cycle in
both clocks and by simulating the patched register block with synchronizer
models that add the constrained crossing delay (up to 2.0 ns) and a late
resolution window. The single clear was found sound: it acts within 8.0 ns, is
in flight for at most 7 clk_fab cycles, and the extra acknowledge flop is both
needed and enough (without it, 580 of 800 cases read a stale 1). Clears during
a link reset and clears of different bits were also found sound.

.. list-table:: Findings on the release 1.1 change
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - A clear written while a clear of the same bit is in flight waits for
       the acknowledge, so it acts up to 23 ns after its write (two writes 2
       cycles apart). An overrun event 8.8 ns after the second write was
       cleared by it, and every read returned 0. Release 1.0.1 sent a toggle
       on every write and kept that event.
     - high
     - Not changed in release 1.1, whose 400-cell budget it exceeded. Closed
       in release 1.1.1: every flag is held in clk_fab and a clear acts at the
       edge at which its write takes effect, while each link-side event
       crosses as a step of a two-bit Gray count (specification, Link-side
       events). An event counted less than 7.5 ns before that edge is kept.
     - release 1.1.1 bench: test=ahb clear sweep and the directed E1 case
       (the overrun 8.8 ns after the second write reads 1), which fail on the
       release 1.1 RTL (``make eco-1-1-1-bench-frozen``)
   * - E2
     - After ``rst_fab_n`` held low over 4 rising edges, the acknowledge was
       still 1 at the first transfer, the first clear waited two cycles, and
       a read 8 cycles after the write returned 0 while the flag was set.
     - medium
     - The interface asks for at least 6 rising edges and states what a
       shorter pulse does. The specification derives the ninth edge at which
       the acknowledge returns.
     - test=reset_fab (pulses of 6 rising edges, clears 1 to 3 cycles before
       the pin falls)
   * - E3
     - The first reads after a 4-edge ``rst_fab_n`` returned a link-side flag
       set before the reset (as in release 1.0.1).
     - medium
     - Covered by the 6-edge rule of E2.
     - test=reset_fab (the two quiet-time reads return 0)
   * - E4
     - The interface said that version 0x01 can return a stale 1 up to 4
       cycles after the write, and release 1.0.1 returned it up to 6 cycles
       after.
     - low
     - Text corrected to 6 cycles.
     - ``make eco-bench-frozen``, the patched bench on the release 1.0.1 RTL
   * - E5
     - The 16-cycle bound for a second clear was counted from the first
       write, and a write during the second clear's flight does not join it
       but is held again.
     - low
     - Text corrected: bounds counted from the held write, and later writes
       held in the same way.
     - test=ahb spacing sweep

Review of the release 1.1.1 change
==================================

The change to the link-side flags was reviewed from the changed interface and
specification and the RTL patch alone, by working cases cycle by cycle in both
clocks and by simulating the register block with synchronizer models that add
a crossing delay of up to 2.0 ns, either fixed or drawn for each transition, and
a late resolution of the first stage. The random runs made 8.8 million bit
checks over 478,000 clearing writes at every spacing, 16.9 million events (an
event on every channel on every clk_link cycle included) and 3,420 resets, with
no miss. Three planted faults (a clear that wins over an arrival, a one-bit
count, an arrival a cycle late) were each caught. The counting edges of
rx_overrun and rx_in_reset (S + 2) and of rx_occupied (S + 4 + n) held over
73,000 drops, and the 10 ns visibility bound was found to be the shortest
whole number of cycles that the clear window allows. A core or link reset alone
was found not to reach the counts. The review read the RTL before the
synchronizer and the last sample were made to hold their values inverted, and
its cases give the same results on the final RTL.

.. list-table:: Findings on the release 1.1.1 change
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - With both crossings at 2.0 ns and a late first stage, the carried fab
       reset returned a count to 0 four clk_link cycles after E2, not three,
       and the step reached the last sample at E9. After a pulse over 6
       rising edges, clk_fab had left reset at E8, and FLAGS.rx_overrun and
       PORTFLAGS[0] were set with no event (46 of 1,102 resets). At power-up
       the flags read as unknown.
     - medium
     - The interface asks for 7 rising edges, one more than release 1.1, and
       the specification derives it (Link-side events). No logic was added.
     - test=reset_fab and the unit bench, with every pulse of 7 edges, and
       the bench's own check of each pulse it drives
   * - F2
     - The crossing has no hold check. With the first stage clocked 80 ps
       after the count flop, an event counted 7.47 ns before W was taken at
       the clk_fab edge just before it and cleared, against the stated kept
       bound of 7.5 ns.
     - low
     - The kept bound is 7.4 ns, which leaves 100 ps for the two clock trees.
     - test=ahb clear sweep, against the 7.4 ns bound
   * - F3
     - The interface said that each word either reset drops is counted as an
       rx_in_reset event. A word already in a port's storage, or in the child
       buffer's write stage, when the reset arrives is lost with no flag (467
       of 1,164 lost words in one run).
     - low
     - Text corrected: only words that arrive during the reset are counted,
       and the others are lost with their IDs aborted or closed. The link
       port and child buffer are those of release 1.0.1.
     - test=reset_link and test=reset_core (words sent only while the reset
       holds the port)
   * - F4
     - With a sender that broke the 8-cycle spacing, an rx_occupied event was
       counted at S + 20, outside the stated S + 4 to S + 11, since the
       port's own earlier word also goes first.
     - low
     - Text corrected: one edge later for each word taken first, the port's
       own included, at most seven while the spacing is kept.
     - test=ahb clear sweep (the occupied mode sends at the stated spacing)
   * - F5
     - The first ECO run added 566 patch cells, 109 of them inverters between
       flops, and 57 hold buffers, 623 against the goal of 600.
     - low
     - The synchronizer and the last sample hold their values inverted, so
       that each flop loads from the QN of the one before it (the scan flops
       have no Q). The patch fell to 481 cells.
     - the ECO run of release 1.1.1 (runs/r18_eco.rst), goal cells_added
   * - F6
     - The interface left open what happens to an event counted in the first
       12 ns after ``rst_fab_n`` rises, what each reset does to clears in
       flight, and whether a fall within an edge's setup time counts toward
       the pulse.
     - low
     - Each is stated in the interface (Flags).
     - test=reset_fab

Review of release 1.2
=====================

Release 1.2 repairs six faults of release 1.1.1 (D1 to D6 below), each shown by
a case worked through its RTL. Every case is a test of the bench that fails on
the release 1.1.1 RTL and passes on release 1.2. The repairs were then reviewed
from the changed interface, specification and RTL by working cases edge by
edge, with each synchronizer resolving a cycle late, and by simulating
overlapping core and link resets (core pulses of 1, 3 and 13 edges and link
pulses of 1, 4 and 9 edges, in both orders, 1 ns to 110 ns apart, each run
compared after a restart with a run without reset). That review found G1 and
G2. It found the handshake's quiet times and minimum pulse, the 18-cycle
receive bound, the settle time after a stop, the stop length and the flag
clears as the documents state them.

.. list-table:: Findings of release 1.2
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - D1
     - After a stop or an abort, a parent's late broadcast for a closed ID
       sampled shortly before run is set again reached the combine after the
       IDs had opened, and the new reduction returned it (-7.25) before the
       parent had answered.
     - high
     - Each receive port notes whether the IDs were closed at a word's sample
       edge, the child buffer keeps the note with the entry, and a noted word
       is released with rx_unexpected. combine_busy stays set after the IDs
       close until every word sampled before the ports saw the close has been
       stored and judged.
     - test=stop and test=reset_link (late broadcast after a stop and after
       an abort)
   * - D2
     - A pulse of ``rst_core_n`` or ``rst_link_n`` that one edge sampled low
       reset one side of a two-clock structure and not the other: stale halo
       words from a send FIFO (about 250 a port), a broadcast sent twice, and
       rx_unexpected for child words that the reset should have dropped
       silently.
     - high
     - A four-phase reset handshake between clk_core and clk_link holds both
       sides of every two-clock structure in reset, and pointers, toggles and
       acknowledges clear only while both are in reset.
     - test=reset_core (one-edge core pulses, stored child words) and
       test=reset_link (one-edge link pulse after a broadcast)
   * - D3
     - Two sites transferred while the intake was stalled waited in the skid
       buffer across a stop and were summed into the next run's first partial
       of their ID.
     - high
     - The skid buffer drops the sites transferred up to the edge at which
       run falls, except a site being issued.
     - test=stop
   * - D4
     - A broadcast held at a port by ``link_tx_ready`` read as done in
       STATUS, and run = 1 was accepted while it waited.
     - medium
     - The holding register is acknowledged only when every target port has
       transferred the word.
     - test=stop
   * - D5
     - A stop could end in its first clk_core cycle, so STATUS never showed
       stopping and run = 1 written straight after the clear was accepted.
     - medium
     - A stop lasts at least two clk_core cycles and waits for its
       discarding drains.
     - test=stop
   * - D6
     - A clear of a core-side flag or ABORTED bit acted at two clk_core edges
       and erased an event at or just after the write's edge.
     - medium
     - The core-side flags and ABORTED are held in clk_fab, and each event is
       stretched over two clk_core cycles.
     - test=reset_link and the register block's unit bench
   * - G1
     - A core reset left a partial in a port's output register with
       ``link_tx_ready`` low. After the next run set, the port sent the old
       word, and its transfer acknowledged the holding register's new word,
       which was never sent. The parent broadcast the old value, with no
       flag.
     - high
     - A word that the reset leaves in a port's output register is still
       sent, but its transfer acknowledges nothing, and it keeps
       combine_busy set until it has gone, so run = 1 gets ERROR meanwhile.
       The word's flag reaches clk_core only after the handshake, so
       combine_busy also covers the core side's reset and four cycles after
       it, and run = 1 is refused while the core reset holds the STATUS
       sample. A first repair without these two terms still took a write
       of run = 1 judged 3.75 ns after a one-edge pulse.
     - test=reset_core (partial held at the parent port across a one-edge
       core reset at four clk_link phases, and run cleared and set around
       the pulse at eight phases)
   * - G2
     - The interface said that every word arriving during a core reset sets
       rx_in_reset. A word sampled before the handshake reaches the link
       side, or between two handshakes of back-to-back pulses, is stored and
       then cleared with no flag.
     - low
     - Text corrected (interface, Flags): the drop with rx_in_reset starts at
       the edge at which the link side enters reset. Every ID is closed by
       the core reset, so no result depends on such a word.
     - reasoning and the review's simulation

Fold latency change
-------------------

The combine's fold and child adds were shortened within release 1.2
(specification, Fold latency): the adder's sum goes back through one mux into
the operand registers, fold sums are marked ready a cycle before they land, and
an ID reads its next child word while the add before it is in the adder. The
adds and their order did not change, so every sum is bit-identical.

The change was reviewed by working cases through the combine and by simulation
in the combine's unit bench, which now checks every partial, broadcast and
result bit for bit against the pairwise fold and the link-order child adds. It
sweeps the first child word's arrival from 2 cycles before the drain to 50
after it (106 trials), runs roots and non-roots with 0, 1, 4, 7 and 8 children,
overlaps two or three IDs on the shared adder (36 trials), leaves closed,
broadcast and stray words in the entries during the prefetch, and drops the
reduction by a stop, an abort, a link reset or a core reset at every cycle
from 2 before the drain to 95 after it, each followed by the next reduction of
the same IDs (784 trials). Eight deliberately broken copies of the change
(the bypass omitted or inverted for child adds, the end of the child adds not
waiting for the last read, the prefetch allowed while the ID folds, the store
bypass on the wrong slot, broadcast reads no longer holding the ID, the
running sum not captured and fold readiness marked two cycles early) each
fail the extended bench. The copy without the running-sum capture passed the
bench's earlier cases.

No fault was found. Two properties were noted and left as they are:

.. list-table:: Notes on the fold latency change
   :header-rows: 1
   :widths: 6 44 50

   * - Note
     - Property
     - Why it stands
   * - F1
     - A stop or an abort does not clear the child read pipeline (only a link
       reset does), so a child read issued for a dropped ID still puts one
       add through the adder.
     - Its sum is discarded, because the ID has left STATE_CHILDREN, and a
       new fold of that ID takes more than 20 cycles to reach its last add.
       The drop sweep crosses this window at every cycle.
   * - F2
     - The last fold sum is matched to its ID without the fold's epoch, so a
       stale last sum could end a new fold of the same ID.
     - That needs the ID's next set accepted within about 3 cycles of its
       drop, and a dropped ID stays closed until run rises again, which
       takes longer. The epoch term would cost one comparison.
