=========================
r08: short routing trial
=========================

r08 repeats r07's detailed-routing stage from the same global-route database,
with the committed stage script of commit 57ad75f limited to eight router
passes (``-droute_end_iter 8``) and 9 threads, to check the fill fix and to
give a picture. It is a trial: its database is not the flow's result, and no
GDS or sign-off run was made from it.

The router left 984 violations after eight passes (3,002 markers over all
categories), against 149 after r07's 64 passes. The fill step, now with the
fillers of every threshold flavour, filled every row::

   rows 24292.9 um2, cells and fill 24292.9 um2

Timing was not extracted. The picture (r08_trial_layout.png) shows the signal
routing on M2 to M7 and the cell outlines, with the supply wiring hidden. The
eight send FIFOs stand in two columns right of centre, the two lane banks and
the child buffer left of them.
