# ============================================================================
# tpe_slice.sdc : slice clock, derates and port budgets
# ============================================================================
# The mode file sets clk_period, the uncertainties, test_value, input_budget
# and output_budget (ps) before it sources this file.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable and test mode are static in each mode and select it
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are characterized at the typical corner only, so their
# delays and checks take 10% each way in place of the cells' 5%.
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $srams]} {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late  1.10 $srams
    set_timing_derate -cell_check -early 1.10 $srams
    set_timing_derate -cell_check -late  1.10 $srams
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without the drivers, so that the top's own cells
# drive the slice pins (set views_without_drivers to 1 before reading).
if {![info exists views_without_drivers] || !$views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port, rst_n included, is registered on both sides of the
# boundary and has the same budget, against the mean clk arrival.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max $input_budget  [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $output_budget [all_outputs]
set_output_delay {*}$core_clock -min 0              [all_outputs]

# Least input delay by port group (ps), in both modes. Each is the earliest
# arrival that the top gives at the group's pins in its four placements, less
# the margin of the Caxito-TPE specification, section 7.1. The scan and test
# inputs come straight from top ports whose own minimum is 0 and keep 0.
# Each input is in exactly one group.
set input_minimums {
    arr    {arr_valid arr_data*}                                        30
    post   {post_valid post_data*}                                      40
    cpl    {cpl_ready}                                                   5
    rel    {rel_ready}                                                  15
    cfg    {cfg_req_valid cfg_req_write cfg_req_addr* cfg_req_wdata*}   30
    reset  {rst_n}                                                      25
    test   {scan_in* scan_en test_mode}                                  0
}
foreach {group ports minimum} $input_minimums {
    set_input_delay {*}$core_clock -min $minimum [get_ports $ports]
}
