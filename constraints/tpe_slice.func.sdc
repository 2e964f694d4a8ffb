# ============================================================================
# tpe_slice.func.sdc : slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode values
# ----------------------------------------------------------------------------
# Ports keep 40% of the period inside the slice and leave 60% to the top.
set clk_period    1250
set test_value    0
set input_budget  750
set output_budget 750

source [file join [file dirname [info script]] tpe_slice.sdc]
