# ============================================================================
# tpe_top.func.sdc : top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode values
# ----------------------------------------------------------------------------
set clk_period        1250
set hclk_period       2500
set test_value        0
set south_input_max   500
set south_output_max  550
set ahb_input_max     1250
set ahb_output_max    1250
set test_input_max    500
set test_output_max   550

source [file join [file dirname [info script]] tpe_top.sdc]
