=====================================
r10 and r11: clock trim and hold ECOs
=====================================

r10 and r11 mend r09's sign-off misses on the routed database, by scripted
stages that read the extracted parasitics of the stage before: one stage
trims the clocks and repairs functional hold, the other repairs shift-mode
hold. Each legalizes only new and resized cells (every other cell locked),
rips up the wires of their nets and routes them again incrementally, then
fills the rows. Both ran at 12 threads.

Causes
======

- Shift-mode hold. In shift mode every domain runs on the one test clock, so
  the functional D pins behind the reset pins and behind the crossings'
  first stages get hold checks. The functional mode bounds these paths by
  maximum delay only, and the flow's repairs run in that mode, so nothing
  had mended them (r09: -55.0 ps at SS, 98 endpoints at FF).
- Slew. Nine pins at SS reached 0.368 ns against the 0.32 ns limit after
  extraction.
- Clock arrival. Extracted, the clk_core tree came 25 to 35 ps earlier than
  the clock stage's estimate. Its port flops, at 295.3 to 310.2 ps, fell just
  under the 300 ps window, and the register groups sat about 30 ps under the
  nominal 320 ps. One BUFx2 at the clk_core root moved the mean register
  arrival from 300.6 to 319.0 ps. Memory clocks more than 10 ps early got
  delay buffers in front of their gates, and those more than 12 ps late a
  BUFx12 tap in place of the BUFx4.

Order of the two stages
=======================

r10 repaired shift-mode hold first (545 hold buffers, margin 10 ps) and
trimmed the clocks after it. Its whole sign-off run left one miss::

   OPEN  slack  hold/shift/FF: -0.002416 ns, link[0].u_fifo.read_gray[6] to
                link[0].u_fifo.u_read_pointer_sync.stage1[6]/D; 42 endpoints miss

The trim delayed every clk_core sink by 18 ps, and in shift mode that comes
straight off the hold of paths from clk_link registers into clk_core
synchronizers. r11 therefore trims first and repairs shift-mode hold last.
A first try of r11 with a hold margin of 15 ps took in 3,771 endpoints, most
of them scan-in paths, and inserted 3,928 hold buffers. Its detailed routing
stopped in the third pass::

   [ERROR DRT-1231] Pin lane\[1\].u_mul.product\[59\]$_SDFF_PP1_/D does not have access point

With the margin at 10 ps, as in r10, the repair found 384 endpoints and
inserted 641 hold buffers.

r11 results
===========

r11 ran on the flow of commit d12d6a4. The trim added one BUFx2 at the
clk_core root (mean register arrival 300.5 to 318.9 ps, extracted), upsized
seven memory taps to BUFx12 and put delay buffers in front of the early
memory gates. Its functional hold repair and reroute changed 264 cells and
511 nets, and the router ended with no violation after four passes. The
shift-mode ECO then inserted 641 hold buffers for 384 endpoints, changed 643
cells and rerouted 1,190 nets, again clean after four passes. The layout
picture is runs/r11_layout.png.

The whole sign-off run ended in SIGNOFF OPEN, with rtl the only open
check::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  rtl          4 of 6 items passed

.. list-table:: Worst slack over all clocks, sign-off (ps)
   :header-rows: 1

   * - Mode and corner
     - r09 setup
     - r09 hold
     - r11 setup
     - r11 hold
   * - func SS
     - +1.7
     - +10.9
     - +1.4
     - +19.7
   * - func TT
     - +330.1
     - +9.1
     - +337.1
     - +10.5
   * - func FF
     - +505.1
     - +0.1
     - +509.6
     - +4.8
   * - shift SS
     - +5,924.2
     - -55.0
     - +5,907.9
     - +17.3
   * - shift TT
     - +6,170.5
     - -35.7
     - +6,159.3
     - +10.5
   * - shift FF
     - +6,298.2
     - -37.3
     - +6,289.1
     - +4.8

The worst setup path at SS is u_combine.drop[3] to u_combine.holding_mask[14]
(+1.4 ps). IR drop fell from 1.07% to 0.93%, DRC found no violation in the
judged windows (26,222 markers of rules that stock blocks break too are not
judged), and power is 71.2 mW.

check_clocks on r11, extracted, at SS::

   PASS clk_core insertion delay at most 350 ps at every sink (latest 337.2 ps)
   PASS clk_core port flops 982 from 318.1 to 333.2 ps (window 300 to 350 ps)
   PASS clk_core skew 27.3 ps, clk_fab 9.2 ps, clk_link 31.3 ps (limit 80 ps)
   PASS lane_loop arrivals within 20 ps of 320.0 ps (worst 10.8 ps)
   FAIL fifo_write arrivals within 20 ps of 300.0 ps (worst 25.3 ps)
   FAIL fifo_read arrivals within 20 ps of 300.0 ps (worst 21.1 ps)

Both misses are memory clocks that the trim judged on its own estimate
before the reroute. check_shares: hold buffers 5,575 (3.08% of
standard-cell area), SLVT 10.07%, floorplan utilization 53.92%. check_scan_shift:
every chain shifts clean. check_xprop passes on the RTL.

Not done on r11: the hand-off views were written only on r09's global-route
database, and the rtl check stays open (signoff/pending).
