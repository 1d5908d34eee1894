=====================================
r14: clean rebuild of release 1.0.1
=====================================

r14 rebuilds release 1.0.1 from nothing. A clean clone of commit b6676bf,
with build/ linked to a new, empty folder, ran::

   make signoff THREADS=10 SIGNOFF_FLAGS=--record
   signoff run signoff/queenfish_hre.toml --release -j 8 --out build/signoff/release
   make views THREADS=4
   make check-views THREADS=4

The first command ran every flow stage, then the whole sign-off and the
project's own checks. The machine was shared with other jobs, and the rebuild
took about seven hours.

Results
=======

The recorded run gave::

   SIGNOFF PASS queenfish_hre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project script passed: the scan shift check (all 32 chains, also with
each clock pin 50 ps late), check_clocks, check_shares and the four-state
reset run. runs/signoff.csv came out unchanged, so every recorded figure of
r13 repeats exactly. The hold repairs of the skew stages added the same
buffers as in r13 (187 in skew_func and 425 in skew_shift).

The release bars then passed on the same build, with the record check
comparing runs/signoff.csv against the run::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS queenfish_hre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Sign-off slack of r14's release run (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +36.2
     - +27.1
   * - func
     - TT
     - +390.8
     - +17.1
   * - func
     - FF
     - +516.0
     - +8.2
   * - shift
     - SS
     - +6,324.5
     - +27.4
   * - shift
     - TT
     - +6,397.4
     - +17.1
   * - shift
     - FF
     - +6,442.8
     - +8.8

`make views` wrote the abstract, both Liberty models (each corner in a
session of its own), the netlists, the SPEF and the GDS, and `make check-views`
read them back and passed::

   18 worst slacks compared, 0 over 5.0 ps
   24 clock tree path figures compared, 0 over 0.1 ps
   PASS

The model clock tree figures equal r13's.

What was not run
================

r14 was not built with the release 1.1 ECO, whose scripts came later. Its
database is the start of the ECO (r16).
