# ============================================================================
# tpe_top.sdc : top clocks, port budgets and crossings
# ============================================================================
# The mode file sets the periods, uncertainties, test_value, the port
# budgets and the bounds of the reset and the crossings (ps) before it
# sources this file.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk hclk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk hclk}]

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
# delays and checks take 10% each way in place of the cells' 5%. They are
# seen here only where the slices are read as netlists.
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# South edge: arrivals, posts, completions and releases
set south_in  [get_ports -filter "direction == input"  {arr_* post_* cpl_* rel_*}]
set south_out [get_ports -filter "direction == output" {arr_* post_* cpl_* rel_*}]
set_input_delay  {*}$core_clock -max $south_input_max  $south_in
set_input_delay  {*}$core_clock -min 0                 $south_in
set_output_delay {*}$core_clock -max $south_output_max $south_out
set_output_delay {*}$core_clock -min 0                 $south_out

# West edge: slice chains 0 to 19 and the top's clk chains 20 to 24
set test_in  {scan_en test_mode}
set test_out {}
for {set chain 0} {$chain < 25} {incr chain} {
    lappend test_in  "scan_in\[$chain\]"
    lappend test_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_clock -max $test_input_max  [get_ports $test_in]
set_input_delay  {*}$core_clock -min 0                [get_ports $test_in]
set_output_delay {*}$core_clock -max $test_output_max [get_ports $test_out]
set_output_delay {*}$core_clock -min 0                [get_ports $test_out]

# ----------------------------------------------------------------------------
# Fabric clock interfaces
# ----------------------------------------------------------------------------
set fabric_clock [at_mean_arrival hclk]

# East edge: AHB-Lite and its synchronous reset
set ahb_in  [get_ports -filter "direction == input"  {ahb_* hresetn}]
set ahb_out [get_ports -filter "direction == output" {ahb_*}]
set_input_delay  {*}$fabric_clock -max $ahb_input_max  $ahb_in
set_input_delay  {*}$fabric_clock -min 0               $ahb_in
set_output_delay {*}$fabric_clock -max $ahb_output_max $ahb_out
set_output_delay {*}$fabric_clock -min 0               $ahb_out

# West edge: the top's hclk chain 25
set_input_delay  {*}$fabric_clock -max $test_input_max  [get_ports {scan_in[25]}]
set_input_delay  {*}$fabric_clock -min 0                [get_ports {scan_in[25]}]
set_output_delay {*}$fabric_clock -max $test_output_max [get_ports {scan_out[25]}]
set_output_delay {*}$fabric_clock -min 0                [get_ports {scan_out[25]}]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously into the reset synchronizers and, in test
# mode, straight into the registers. Bound its delay to one clk period and
# drop the hold check, which has no clock to count from.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# clk and hclk are asynchronous. The bridge passes its handshake through
# synchronizers and holds its data registers until the far side has taken
# them, so each crossing is bounded to one clk period with no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
