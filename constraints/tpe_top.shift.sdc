# ============================================================================
# tpe_top.shift.sdc : top constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode values
# ----------------------------------------------------------------------------
set clk_period        10000
set hclk_period       10000
set test_value        1
set south_input_max   3000
set south_output_max  3000
set ahb_input_max     3000
set ahb_output_max    3000
set test_input_max    3000
set test_output_max   3000

source [file join [file dirname [info script]] tpe_top.sdc]
