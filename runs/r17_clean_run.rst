=====================================================
r17: clean run of releases 1.0.1 and 1.1, unfinished
=====================================================

r17 is the clean ``make signoff`` of commit 045b170, which holds releases
1.0.1 and 1.1. A new clone of that commit, with build/ linked to a new, empty
folder, ran::

   make signoff THREADS=10 SIGNOFF_FLAGS=--record

It started at 15:15 and was stopped at 19:52 in the schedule stage, after
4 hours 37 minutes, to give its cores to the release 1.1.1 sign-off (r18).
The machine also ran the release 1.1.1 ECO, two reviews and the bench work
in that time. No sign-off verdict came from it.

Stages
======

.. list-table:: Stages of r17
   :header-rows: 1

   * - Stage
     - Finished at
     - Against r14
   * - synthesis
     - 15:22
     - database identical
   * - floorplan, pins, macros, taps, pdn, scan, place, stitch, repair
     - 15:31
     - databases identical
   * - detail
     - 15:33
     - database identical
   * - cts
     - 16:07
     - database identical
   * - groute
     - 16:38
     - stage report identical, wire length 863,569 um in both
   * - droute
     - 18:10
     - stage report identical, 699,907 um and 1,093,912 vias in both
   * - trim
     - 19:03
     - stage report identical, 699,756 um and 1,095,088 vias in both
   * - schedule
     - stopped
     -

"Identical" for a database means the same bytes. The routed databases differ
in bytes from r14's, but their stage reports and the router's wire and via
figures are the same, so the run repeats r14 so far.

What was not run
================

The stages from schedule on, the release 1.1 ECO, and both sign-off runs. The
build folder keeps every finished stage, so the next ``make signoff
THREADS=10`` in a checkout linked to it goes on from the schedule stage. A
checkout of a later commit goes on from the same stage as long as the inputs
of the finished stages are unchanged in content, which holds for the release
1.1.1 commit: it changes none of the 1.0.1 or 1.1 flow inputs. That later run
also builds and signs off release 1.1.1, so it is the run that the release
needs.
