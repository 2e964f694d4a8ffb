# ============================================================================
# tpe_slice.shift.sdc : slice constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode values
# ----------------------------------------------------------------------------
set clk_period    10000
set test_value    1
set input_budget  3000
set output_budget 3000

source [file join [file dirname [info script]] tpe_slice.sdc]
