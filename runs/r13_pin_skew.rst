==================================
r13: clock pin skew and release 1.0.1
==================================

r13 starts from r12's routed database (the build of r12's clean rebuild,
every stage through eco unchanged, because their stamps did not change) and
adds the three stages of release 1.0.1: skew_func, skew_shift and skew_route.
It then ran the whole sign-off with the record, the project's own checks, the
release bars in a run of their own, and the views with their read-back, all at
10 threads on the same build. It is not a rebuild from an empty build folder.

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
     - SKEW_ROUTE_NETS
     - SKEW_ROUTE_RESULT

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

AFTER_TABLE

Timing models
=============

MODEL_TABLE

Not checked
===========

* The block was not rebuilt from an empty build folder for this release. A
  clean rebuild was started on commit f0b6825 and stopped at global routing,
  because it could not finish within the session. Every stage through eco
  has the stamps of r12's clean rebuild.
* The early and late arrivals in the models differ by about 10 ps without any
  derate, from the Liberty's capacitance ranges.
