=============
Queenfish-HRE
=============

The block's documents:

- Queenfish-HRE specification: the design, its budgets, clocks, floorplan and targets.
- Queenfish-HRE interface: everything seen at the ports and registers.
- Queenfish-HRE design review: the review's findings, their fixes and the runs that cover them.
