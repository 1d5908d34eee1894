=============
Queenfish-HRE
=============

The block's documents:

- Queenfish-HRE specification: the design, its budgets, clocks, floorplan and targets.
- Queenfish-HRE interface: everything seen at the ports and registers.
- Queenfish-HRE design review: the review's findings, their fixes and the runs that cover them.
- Queenfish-HRE integration: pins, clocks, budgets, resets, scan, power and views for the top level.
- Queenfish-HRE clock schedule: the scheduled clock groups and their routed arrivals, generated from the last run.
