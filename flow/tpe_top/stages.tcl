# ============================================================================
# stages.tcl : corners and clock report of the later top stages
# ============================================================================
# From the clock tree on, setup is repaired at SS and hold at FF in one
# session. Each corner reads its own cell libraries and its own slice view.
set timing_corners {SS FF}

proc corner_libs {corner} {
  set libs {}
  foreach lib $::cell_libs {
    lappend libs [string map [list _SS_ _${corner}_] $lib]
  }
  lappend libs [file join $::slice_views ${::slice_master}_$corner.lib]
  foreach lib $libs {
    if {![file exists $lib]} {
      error "no $corner view $lib"
    }
  }
  return $libs
}

proc open_corners {stage} {
  set database [stage_file $stage odb]
  if {![file exists $database]} {
    error "no database of stage $stage at $database"
  }
  define_corners {*}$::timing_corners
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach corner $::timing_corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
}

# After the tree every clock is propagated, and port budgets count from
# each clock's mean arrival at its registers.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# A slice's port registers are taken at its pin's arrival plus the clock
# tree inside it, as its view gives that for the corner.
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

# The view gives the tree inside the slice as a table over the slew at its
# clock pin: the min path leads to the SRAMs' early branch, the max path to
# the registers.
proc view_table {text start name} {
  set pattern "timing_type : $name;"
  append pattern {\s*cell_rise\(([a-z_0-9]+)\) \{\s*values\("([^"]+)"}
  if {![regexp -start $start $pattern $text -> template values]} {
    error "the view of $::slice_master gives no $name on clk"
  }
  set pattern "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\""
  if {![regexp $pattern $text -> index]} {
    error "the view of $::slice_master has no template $template"
  }
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set at 0} {$at < $last - 1 && $slew > [lindex $index [expr {$at + 1}]]} {incr at} {}
  set low [lindex $index $at]
  set high [lindex $index [expr {$at + 1}]]
  set share [expr {($slew - $low) / double($high - $low)}]
  return [expr {[lindex $values $at] + $share * ([lindex $values [expr {$at + 1}]] - [lindex $values $at])}]
}

proc slice_insertion {corner slew} {
  set view [open [file join $::slice_views ${::slice_master}_$corner.lib]]
  set text [read $view]
  close $view
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "the $corner view of $::slice_master has no clk pin"
  }
  set times {}
  foreach side {min max} {
    lappend times [interpolate [view_table $text $start ${side}_clock_tree_path] $slew]
  }
  return $times
}

# The port registers' own insertion, measured on the routed slice, stands in
# for the view's latest register where it is there
proc port_insertion {corner slew} {
  set measured [file join $::build_dir slice_ports $corner.txt]
  if {[file exists $measured]} {
    set handle [open $measured]
    lassign [gets $handle] name value
    close $handle
    return $value
  }
  return [lindex [slice_insertion $corner $slew] 1]
}

# Earliest and latest port register of each boundary port inside the
# routed slice, from its clock pin
proc slice_port_ranges {corner} {
  set measured [file join $::build_dir slice_ports ${corner}_ports.txt]
  if {![file exists $measured]} {
    error "no port registers of $::slice_master at $measured"
  }
  set ranges [dict create]
  set handle [open $measured]
  while {[gets $handle line] >= 0} {
    lassign $line port low high
    dict set ranges $port [list $low $high]
  }
  close $handle
  return $ranges
}

proc mean_arrival {pins corner} {
  set sum 0.0
  set low  1e9
  set high -1e9
  foreach pin $pins {
    lassign [clock_arrival $pin $corner] early late
    set sum  [expr {$sum + ($early + $late) / 2.0}]
    set low  [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  return [list [expr {$sum / max([llength $pins], 1)}] $low $high]
}

proc top_clock_pins {} {
  set registers [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      dict set registers [get_full_name [$pin instance]] $pin
    }
  }
  return $registers
}

proc slice_names {} {
  return [lsort [lmap cell [get_cells -filter "ref_name == $::slice_master" *] {get_full_name $cell}]]
}

# The spine registers of a slice are those that drive its inputs or take its
# outputs. Its port registers are reached at its pin's arrival plus the tree
# inside it up to them.
proc slice_clock_offset {slice corner registers} {
  set inputs  [get_pins -of_objects [get_cells $slice] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $slice] -filter "direction == output"]
  set neighbours [dict create]
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                       [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set neighbours $name [dict get $registers $name]
    }
  }
  lassign [mean_arrival [dict values $neighbours] $corner] spine spine_low spine_high
  set pin [get_pins $slice/clk]
  lassign [clock_arrival $pin $corner] pin_early pin_late
  set slew [get_property $pin slew_max_rise]
  set inside [port_insertion $corner $slew]
  set arrival [expr {($pin_early + $pin_late) / 2.0}]
  return [dict create pin $arrival slew $slew inside $inside ports [expr {$arrival + $inside}] \
            count [dict size $neighbours] spine $spine low $spine_low high $spine_high \
            apart [expr {$arrival + $inside - $spine}]]
}

# ----------------------------------------------------------------------------
# Pair skew at a slice
# ----------------------------------------------------------------------------
# As the flat timing takes it: for each boundary port, the larger gap
# between the latest register on one side and the earliest on the other.
# The spine side launches a slice's inputs and captures its outputs. A lag
# takes the slice's side that much later.
proc slice_facing {slice} {
  set facing [dict create]
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    if {![regexp $::boundary_ports $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set cells [get_fanin -to $pin -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -endpoints_only -only_cells]
    }
    set clocks {}
    foreach cell $cells {
      if {[get_property $cell is_macro]} {
        continue
      }
      foreach cell_pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $cell_pin is_register_clock]} {
          lappend clocks $cell_pin
        }
      }
    }
    if {[llength $clocks]} {
      dict set facing $port $clocks
    }
  }
  return $facing
}

proc facing_ranges {facing corner} {
  set ranges [dict create]
  dict for {port clocks} $facing {
    set times [lmap pin $clocks {
      lassign [clock_arrival $pin $corner] early late
      expr {($early + $late) / 2.0}
    }]
    dict set ranges $port [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $ranges
}

proc pair_skew {slice corner spine inside {lag 0.0}} {
  lassign [clock_arrival [get_pins $slice/clk] $corner] early late
  set pin [expr {($early + $late) / 2.0 + $lag}]
  set worst 0.0
  dict for {port range} $spine {
    if {![dict exists $inside $port]} {
      continue
    }
    lassign $range spine_low spine_high
    lassign [dict get $inside $port] low high
    set worst [expr {max($worst, abs($pin + $high - $spine_low), abs($spine_high - $pin - $low))}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Before the routes are extracted, hold at the slices' outputs is set aside
# for the hold stage. The clock stage's estimate puts the slices some 8 ps
# earlier against the spine than the routes do, and the global route's reads
# the egress skid registers some 30 ps short: the chains that repairs put
# there on either estimate were spare.
proc slice_outputs {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == $::slice_master" *] -filter "direction == output"]
}

# The delay cells are freed for hold repair alone. The functional pass sets
# the shift hops aside (the flops' and slices' scan inputs and the scan
# outputs), and a second pass gives those their own margin; the functional
# ends already hold at least that much. Returns the cells of each pass.
proc repair_hold {} {
  if {$::shift_hold_margin > $::hold_margin} {
    error "the shift hold margin of $::shift_hold_margin ps is over the functional $::hold_margin ps"
  }
  set shift [concat [get_pins -quiet */SI] [get_pins -quiet */scan_in*] [get_ports scan_out*]]
  unset_dont_use $::hold_cells

  set before [cell_count]
  set_false_path -hold -to $shift
  repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_options
  unset_path_exceptions -hold -to $shift
  set functional [expr {[cell_count] - $before}]

  set before [cell_count]
  repair_timing -hold -hold_margin $::shift_hold_margin {*}$::hold_repair_options
  set shift_cells [expr {[cell_count] - $before}]

  set_dont_use $::hold_cells
  puts "hold cells: $functional in the functional pass, $shift_cells in the shift pass"
  return [list $functional $shift_cells]
}

proc report_slice_clocks {path} {
  set report [open $path w]
  set registers [top_clock_pins]
  set facing [dict create]
  foreach slice [slice_names] {
    dict set facing $slice [slice_facing $slice]
  }
  foreach corner $::timing_corners {
    lassign [mean_arrival [dict values $registers] $corner] mean low high
    puts $report [format "%s clk at %d top registers: mean %.1f ps, from %.1f to %.1f ps" \
                    $corner [dict size $registers] $mean $low $high]
    set inside [slice_port_ranges $corner]
    foreach slice [slice_names] {
      set offset [slice_clock_offset $slice $corner $registers]
      set pair [pair_skew $slice $corner [facing_ranges [dict get $facing $slice] $corner] $inside]
      puts $report [format "%s %s pin %.1f ps (slew %.1f), registers inside %.1f ps, port registers %.1f ps, %d spine registers %.1f ps (%.1f to %.1f), apart %+.1f ps, pair skew %.1f ps" \
                      $corner $slice {*}[dict values [dict filter $offset key pin slew inside ports count spine low high apart]] $pair]
    }
  }
  close $report
  set report [open $path]
  puts [read $report]
  close $report
}
