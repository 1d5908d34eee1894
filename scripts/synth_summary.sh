#!/bin/bash
# Synthesis summary
set -euo pipefail
stat=$1

echo "netlist: build/flow/results/1_synth.v"
grep -E 'Chip area for (top )?module' "$stat" | tail -1 | sed 's/^ *//'

# Count cells by threshold voltage
awk '$NF ~ /_ASAP7_75t_(L|R|SL)$/ {
        n = $1; total += n
        if ($NF ~ /_SL$/) slvt += n; else if ($NF ~ /_L$/) lvt += n; else rvt += n
    }
    $NF ~ /^fakeregfile/ { macros += $1 }
    END {
        printf "cells: %d standard cells and %d macros\n", total, macros
        printf "Vt: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)\n", lvt, 100*lvt/total, rvt, 100*rvt/total, slvt, 100*slvt/total
    }' "$stat"
