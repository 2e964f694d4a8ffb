# ============================================================================
# place.tcl : timing-driven placement and repair
# ============================================================================
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/tpe_slice/config.tcl
set_thread_count $thread_count

open_stage scan

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
# A constraint that matches nothing, or an endpoint left untimed, stops the
# flow here rather than passing as a warning.
tee -variable sdc_messages [list read_sdc $sdc_file]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages warning]} {
  error "constraints: $warning"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
# Chains are stitched here, by location, once the flops have places. Until
# that script exists every SI pin reads its own flop's QN.
if {[file exists $scan_stitch_script]} {
  source $scan_stitch_script
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The scan enable is held by case analysis in this mode, and its net needs a
# buffer tree all the same.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each cluster starts at the centre of its grid cell. The tree takes the
# spare flops as sinks of clk, and legalization places them all.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set band_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_east [expr {max($band_east, [[$inst getBBox] xMax])}]
  }
}
set core_box [$block getCoreArea]
set west  [expr {$band_east / double($dbu) + $macro_halo}]
set east  [expr {[$core_box xMax] / double($dbu) - $spare_port_gap}]
set south [expr {[$core_box yMin] / double($dbu) + $spare_edge_gap}]
set north [expr {[$core_box yMax] / double($dbu) - $spare_edge_gap}]

set spare_points {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend spare_points [list [expr {$west + ($column + 0.5) * ($east - $west) / $spare_columns}] \
                               [expr {$south + ($row + 0.5) * ($north - $south) / $spare_rows}]]
  }
}
add_spare_clusters $block $spare_points clk

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

tee -variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
  error "unconstrained or unclocked timing points:\n$setup_messages"
}

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
check_spares $block [expr {$spare_columns * $spare_rows}]

save_stage place
