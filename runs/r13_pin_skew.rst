=====================================
r13: clock pin skew and release 1.0.1
=====================================

r13 starts from r12's routed database (the build of r12's clean rebuild,
every stage through eco unchanged, because their stamps did not change) and
adds the four stages of release 1.0.1: skew_func, skew_shift, skew_route and skew_hold.
It then ran the whole sign-off with the record and the project's own checks
at 10 threads, and the views with their read-back at 4 threads, on the same
build. It is not a rebuild from an empty build folder, and the release bars
were not run.

Clock pin skew
==============

The chip balances each clock pin's port flops to the 300 to 350 ps window, so
two pins can arrive 50 ps apart. r12 timed the paths between the pins with no
skew at all. The constraints now state it in both modes
(constraints/func_pin_skew.sdc, constraints/shift_pin_skew.sdc):

* func: inter-clock uncertainty between clk_core and clk_fab of the clocks'
  own plus 50 ps.
* shift: a source latency range of -25 to +25 ps on clk_scan. The first try
  put the range on the three clock ports, which times the same paths, but the
  sdc check refuses it::

     fail read/shift: clk_core, clk_fab, clk_link: set a source latency on the clock, not on a pin or port

A probe of r12's database on sign-off's SPEF, with the range on the pins, first
showed 2,283 shift-mode hold misses at FF (worst -40.6 ps). Of these, 1,526
came from functional inputs and 697 ran between two pins' trees, and every one
ended on a D pin: synchronizer first stages (422) and D pins of other flops.
All of them are scan flops on the chains, so with ``scan_en`` at 1 no shift
cycle captures D. The ASAP7 Liberty has setup and hold checks on D under
``!SE`` and one more with no condition, and the one with no condition is what
OpenSTA timed. The shift constraints now remove every check on the D pins.
Cutting only hold on them failed the constrained check, because 1,044
functional inputs then kept a setup check with no hold check::

   fail port_hold: 1044 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay)

With the checks on D removed in full, sign-off's early run passed sdc,
constrained and exceptions, and exceptions asks for the project's proof of
the false path inside clk_scan. The scan shift check gives it: every chain is
shifted again with each pin in turn 50 ps after the other two, in a
zero-delay netlist where every path between two pins' trees becomes a hold
race, and all 32 chains shift clean. Its self-test joins chain 22 (clk_core)
to chain 23 (clk_link) through the ports. The joined chain shifts clean with
the pins together and fails 761 of 1,100 checks with clk_link 50 ps late.

What the skew leaves on r12's database (report_slack, r12's SPEF, release
1.0.1 constraints):

.. list-table:: Hold with the pin skew on r12's database (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Worst hold
     - Failing endpoints
     - What fails
   * - func
     - SS
     - +24.7 (clk_core)
     - 0
     -
   * - func
     - FF
     - -31.7 (clk_core)
     - 70
     - clk_fab to clk_core, u_regs.aborted_clear to aborted_flags and
       similar
   * - shift
     - SS
     - -31.6
     - 11
     - scan_in to SI
   * - shift
     - FF
     - -35.7
     - 93
     - scan_in to SI (22), functional outputs (71)

The port paths fail because a port budget counts from a reference register,
which takes the early end of the range, while the register at the port takes
the late end. This is pessimistic by up to 50 ps, and the repair is cheap:
the outputs have over 500 ps of functional setup slack.

Repair stages
=============

skew_func and skew_shift each time their mode with the skew on the extracted
routed database, repair hold to a 10 ps margin at SS and FF, and legalize and
reroute only what they changed, as the earlier ECO stages do.

.. list-table:: ECO stages
   :header-rows: 1

   * - Stage
     - Hold endpoints (with the margin)
     - Buffers inserted
     - Nets rerouted
     - Router
   * - skew_func
     - 95
     - 187
     - 525
     - 0 violations
   * - skew_shift
     - 291
     - 425
     - 830
     - DRT-1231, then 88 shorts
   * - skew_route
     -
     -
     - 100
     - 0 violations
   * - skew_hold
     - 6
     - 6, and 3 on scan_in[15]
     - 16
     - 0 violations

skew_shift's detailed routing stopped once with::

   [ERROR DRT-1231] Pin u_intake.site_count\[0\]\[13\]$_SDFFE_PP0P_/SI does not have access point

flow/route_retry.tcl catches it, rips up the nets of that cell and routes
again, which passed. That run then ended with 88 shorts on M2 and M3, each
between a new hold-buffer net and an old wire beside a buffer at the die edge
(for example net9541, the hold buffer ahead of ``result_data[31]``'s output
buffer at x 2.7 um). The router kept all 88 through 60 iterations, and through
two more runs in the same session with both nets of each short ripped up. Read
afresh in a new session, the same rip-up routed clean in 4 iterations, so
skew_route now does exactly that.

After
=====

The first sign-off of the skew_route database (same commands) passed every
check but one::

   fail hold/shift/FF: -0.013085 ns (at least 0), scan_in[15] to lane[0].u_lane.u_adder.sum[59]$_SDFF_PP1_/SI; 1 of 15109 endpoints miss
   fail hold/shift/TT: -0.00221 ns (at least 0), same path

On the same database and SPEF, report_slack, the views' read-back and a
session with the fast corner alone all put shift-mode hold at FF at +4.2 ps
and did not see this path below +10 ps. Sign-off's report shows the port
budget counting from lane[0].u_lane.product_e0[54], at 156.8 ps, which is
later than the reference that the project's sessions pick. This difference
was not found in the time left. skew_hold repairs what the fast corner alone
shows (6 endpoints) and puts three BUFx2_ASAP7_75t_R ahead of that one SI pin.

.. list-table:: Worst slack in sign-off, before (r12 with the skew) and after (r13), ps
   :header-rows: 1

   * - Mode
     - Check
     - SS
     - TT
     - FF
   * - func
     - setup
     - +36.2 (clk_fab +403.7 without the skew, +354.6 with it)
     -
     -
   * - func
     - hold, before
     - +24.7
     - not run
     - -31.7 (70 endpoints)
   * - func
     - hold, after
     - +27.1
     - +17.4
     - +8.2
   * - shift
     - hold, before
     - -31.6 (11)
     - not run
     - -35.7 (93)
   * - shift
     - hold, after
     - +27.4
     - +17.1
     - +8.8
   * - shift
     - setup, after
     - +6,324.5
     - +6,397.4
     - +6,442.8

Timing models
=============

The views of the skew_route database were written and read back at 4 threads
(``make views``, ``make check-views``). Every slack agreed with report_slack
within 0.8 ps and all 24 clock tree figures agreed within 0.1 ps. On r12's
models, written the old way, the same read-back failed all 24 figures, by up
to 29.9 ps.

.. list-table:: Model clock tree figures, rising edge (ps, min / max)
   :header-rows: 1

   * - Clock
     - Corner
     - r12 models (late, derated, with driver)
     - r13 models (early / late, no derate, ideal pin)
   * - clk_core
     - SS
     - 314.8 / 328.0
     - 285.3 / 307.0
   * - clk_fab
     - SS
     - 316.3 / 325.5
     - 289.7 / 304.5
   * - clk_link
     - SS
     - 308.7 / 340.7
     - 279.5 / 318.8
   * - clk_core
     - FF
     - 203.2 / 214.8
     - 186.1 / 202.2
   * - clk_fab
     - FF
     - 187.5 / 194.5
     - 173.2 / 182.7
   * - clk_link
     - FF
     - 192.4 / 221.1
     - 176.2 / 207.9

Not checked
===========

* The block was not rebuilt from an empty build folder for this release. A
  clean rebuild was started on commit f0b6825 and stopped at global routing,
  because it could not finish within the session. Every stage through eco
  has the stamps of r12's clean rebuild.
* The early and late arrivals in the models differ by about 10 ps without any
  derate, from the Liberty's capacitance ranges.
* The port-budget reference differs between sign-off and the project's own
  timing sessions in shift mode (above).
* The figures in the models table come from the views of the skew_route
  database. The views were written again from the final skew_hold database
  and read back (PASS, 18 slacks within 5 ps, 24 tree figures within 0.1 ps),
  but their figures were not copied here.
* Project checks on r13's final database all passed: scan shift through all
  32 chains and with each pin 50 ps late, the clock checks at SS and FF, the
  shares (hold buffers 3.23%, 5,904 buffers, SLVT 10.38%), the floorplan and
  the four-state check. The clock figures above come from the clock checks of
  the skew_route database.
