# ============================================================================
# units.awk : cells, flops and macros by unit of a flat netlist
# ============================================================================
# Cell names begin with the path of their unit (u_defer._123_), and cells
# of the level itself have no path.

$1 ~ /_ASAP7_75t_|^fakeram|^tpe_slice$/ && $3 == "(" {
    name = $2
    sub(/^\\/, "", name)
    dot = index(name, ".")
    unit = dot ? substr(name, 1, dot - 1) : "(own)"
    cells[unit]++
    if ($1 ~ /^DFF/)
        flops[unit]++
    if ($1 !~ /_ASAP7_75t_/)
        macros[unit]++
}

BEGIN {
    printf "%-16s %8s %8s %8s\n", "unit", "cells", "flops", "macros"
    fflush()
}

END {
    for (unit in cells)
        printf "%-16s %8d %8d %8d\n", unit, cells[unit], flops[unit], macros[unit] | "sort"
    close("sort")
}
