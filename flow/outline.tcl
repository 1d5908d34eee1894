# Frozen outline

# Core of the frozen netlist at 54% utilization, 1.5 times as tall as wide,
# on the placement grid (um). The specification's outline section gives the
# arithmetic.
set core_width 137.538
set core_height 206.550
