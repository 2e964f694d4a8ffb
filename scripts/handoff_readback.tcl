# ============================================================================
# handoff_readback.tcl : one mode of a level's hand-off views, read back
# ============================================================================
# Runs in plain OpenROAD at SS with the kit's views and the hand-off folder
# only, as the receiving team would read them.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level     [setting READBACK_LEVEL]
set mode      [setting READBACK_MODE]
set folder    [setting READBACK_DIR]
set out       [setting READBACK_OUT]
set kit_lefs  [setting READBACK_LEFS]
set kit_libs  [setting READBACK_LIBS]
if {$level ni {tpe_slice tpe_top}} {
  error "READBACK_LEVEL is $level, not tpe_slice or tpe_top"
}
# A mode of the 1 GHz grade reads that grade's constraints of the same views
if {![regexp {^(func|shift)(_1ghz)?$} $mode -> base_mode grade]} {
  error "READBACK_MODE is $mode, not func, shift, func_1ghz or shift_1ghz"
}
set sdc_view $level$grade.$base_mode.sdc

proc view {owner name} {
  set path [file join $::folder $owner $name]
  if {![file isfile $path]} {
    error "no view $path"
  }
  if {[file size $path] == 0} {
    error "empty view $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
foreach lef $kit_lefs {
  read_lef $lef
}
read_lef [view $level $level.lef]
if {$level eq "tpe_top"} {
  read_lef [view tpe_slice tpe_slice.lef]
}

# ----------------------------------------------------------------------------
# Timing views at SS
# ----------------------------------------------------------------------------
foreach lib $kit_libs {
  read_liberty $lib
}
if {$level eq "tpe_top"} {
  read_liberty [view tpe_slice tpe_slice_SS.lib]
}

# ----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------------
read_verilog [view $level $level.v]
link_design $level

# The SPEF is read after the SDC, whose port loads are otherwise timed
# without it
read_sdc [view $level $sdc_view]
read_spef [view $level $level.spef]

# ----------------------------------------------------------------------------
# Links and annotation
# ----------------------------------------------------------------------------
set cells [get_cells *]
set unlinked {}
foreach cell $cells {
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in: $annotation"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially unannotated drivers in: $annotation"
}

# An unannotated driver whose net reaches no pin or port is left alone by the
# extractor; one with a load is a miss. The outputs of spare cells and of the
# unused tie cell of each ID bit are counted apart, and any other output on
# no net at all is a miss.
set drivers {}
set loaded {}
set kept {}
set unconnected {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  lappend drivers $name
  set net [get_nets -quiet -of_objects $pin]
  set connected [expr {[llength $net] && $net ne "NULL"}]
  if {$connected && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  } elseif {[string match spare_* $name] || [string match *u_revision.* $name]} {
    lappend kept $name
  } elseif {!$connected} {
    lappend unconnected $name
  }
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# Port delays count from a register's clock arrival. A reference pin that
# the rising edge of its clock does not reach leaves every port that names
# it untimed, and the timer gives no warning for that.
set handle [open [view $level $sdc_view]]
set sdc_text [read $handle]
close $handle
set references {}
foreach {-> pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  lappend references $pin
}
set references [lsort -unique $references]
set unreached {}
foreach pin $references {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e20} {
    lappend unreached $pin
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set clocks [lmap clock [all_clocks] {get_name $clock}]

report_checks -path_delay max -format full_clock_expanded -digits 1 > [file join $out $mode.paths]
report_checks -path_delay min -format full_clock_expanded -digits 1 >> [file join $out $mode.paths]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

set figures [open [file join $out $mode.figures] w]
puts $figures "level $level"
puts $figures "mode $mode"
puts $figures "corner SS"
puts $figures "clocks [join $clocks ,]"
puts $figures "cells [llength $cells]"
puts $figures "unlinked_cells [llength $unlinked]"
puts $figures "unannotated_drivers $unannotated"
puts $figures "partially_unannotated_drivers $partial"
puts $figures "unannotated_loaded_drivers [llength $loaded]"
puts $figures "kept_drivers [llength $kept]"
puts $figures "unconnected_drivers [llength $unconnected]"
puts $figures "reference_pins [llength $references]"
puts $figures "unreached_reference_pins [llength $unreached]"
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
foreach name [lrange $unlinked 0 9] {
  puts $figures "unlinked $name"
}
foreach name $unreached {
  puts $figures "unreached $name"
}
foreach name $drivers {
  puts $figures "unannotated $name"
}
foreach name $loaded {
  puts $figures "unannotated_loaded $name"
}
foreach name $unconnected {
  puts $figures "unconnected $name"
}
close $figures
puts "read-back of $level $mode written to $out"
