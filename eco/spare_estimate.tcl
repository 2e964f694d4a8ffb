# ============================================================================
# spare_estimate.tcl : estimated timing of a spare-cell patch before routing
# ============================================================================
# Slack of every tapped net and new path, with the patch applied in this
# session only. Wires are estimated from placement before and after the
# edits, so that the change on each existing path through a tapped net
# counts the new pin and wire, and is added to that path's extracted slack.
# The session writes nothing but its report.
source eco/spare_eco.tcl

set level     $::env(ECO_LEVEL)
set start_dir $::env(ECO_START_DIR)
set edit_file $::env(ECO_EDITS)
set report    $::env(ECO_REPORT)

source [regsub {\.tcl$} $edit_file ""]_lists.tcl

spare_eco_open $level $start_dir

# Worst slack of the existing paths through a tapped net: those through
# its loads of the start, which the spares' pins leave out
proc existing_load_slacks {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set setup 99999.0
  set hold 99999.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [spare_eco_pin_slacks [spare_eco_pin [$inst getName]/[[$iterm getMTerm] getName]]] pin_setup pin_hold
    set setup [expr {min($setup, $pin_setup)}]
    set hold [expr {min($hold, $pin_hold)}]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lassign [spare_eco_pin_slacks [get_ports [$bterm getName]]] pin_setup pin_hold
      set setup [expr {min($setup, $pin_setup)}]
      set hold [expr {min($hold, $pin_hold)}]
    }
  }
  return [list $setup $hold]
}

proc figures {} {
  set result [dict create]
  foreach net $::spare_eco_tapped {
    dict set result net:$net [existing_load_slacks $net]
  }
  foreach pin $::spare_eco_endpoints {
    dict set result pin:$pin [spare_eco_pin_slacks [spare_eco_pin $pin]]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Before the edits: extracted, then estimated
# ----------------------------------------------------------------------------
read_spef [file join $start_dir final $design_name.spef]
set extracted [figures]
estimate_parasitics -placement
set estimated_before [figures]

# ----------------------------------------------------------------------------
# After the edits: estimated
# ----------------------------------------------------------------------------
source $edit_file
estimate_parasitics -placement
set estimated_after [figures]

set new_paths {}
foreach pin $spare_eco_outputs {
  lappend new_paths [list $pin {*}[spare_eco_pin_slacks [spare_eco_pin $pin]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report w]
puts $out "# Estimated timing of the patch of $level, ps: setup at SS, hold at FF"
puts $out "# Existing paths through each tapped net (at its loads of the start) and the moved endpoints:"
puts $out "# extracted slack before, the placement estimate's change, and their sum"
puts $out [format "%-48s %9s %9s %9s %9s %9s %9s" item setup change "setup'" hold change "hold'"]
set worst_setup 1e9
set worst_hold  1e9
dict for {key before} $extracted {
  lassign $before setup hold
  lassign [dict get $estimated_before $key] setup_estimated hold_estimated
  lassign [dict get $estimated_after $key] setup_after hold_after
  # A net whose only load moved to the spares keeps no existing path
  if {$setup_after > 90000 && $hold_after > 90000} {
    puts $out [format "%-48s %9.1f %9s %9s %9.1f %9s %9s" $key $setup "" "no path" $hold "" "no path"]
    continue
  }
  set setup_change [expr {$setup_after - $setup_estimated}]
  set hold_change  [expr {$hold_after - $hold_estimated}]
  set setup_new [expr {$setup + $setup_change}]
  set hold_new  [expr {$hold + $hold_change}]
  set worst_setup [expr {min($worst_setup, $setup_new)}]
  set worst_hold  [expr {min($worst_hold, $hold_new)}]
  puts $out [format "%-48s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $key $setup $setup_change $setup_new \
    $hold $hold_change $hold_new]
}
puts $out "# New paths at each spare output: placement estimate"
foreach item $new_paths {
  lassign $item pin setup hold
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold  [expr {min($worst_hold, $hold)}]
  puts $out [format "%-48s %9.1f %9s %9s %9.1f" $pin $setup "" "" $hold]
}
puts $out [format "worst estimated setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
close $out

set handle [open $report]
puts [read $handle]
close $handle
