# Scan chains by clock domain

# Chains never mix clock domains, so each chain and its scan_in and
# scan_out bits belong to one functional clock. The stitcher reads this
# table too, and fails if a domain's flops do not fit its chains.
set scan_chain_domains {
    clk_core {0 22}
    clk_link {23 30}
    clk_fab  {31 31}
}

set scan_chain_limit 700

# Return the functional clock of one chain
proc scan_chain_clock {chain} {
    foreach {clock range} $::scan_chain_domains {
        lassign $range first last
        if {$chain >= $first && $chain <= $last} {
            return $clock
        }
    }
    error "scan chain $chain has no clock domain"
}
