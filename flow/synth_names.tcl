# Register arrays

# Map every register array to flops before synthesis proper
# The memory passes of synthesis merge the words of an array into wider ones
# and name the flops after the merged word (state[0][23] for state[7][2]).
# Mapped here, each flop keeps the RTL's name, by which the equivalence
# checks pair registers. The SRAMs are macro instances, so no array here is
# a memory.
yosys proc
memory_collect
memory_map
opt_clean
