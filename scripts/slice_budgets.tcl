# ============================================================================
# slice_budgets.tcl : slack of each slice port group in flat timing
# ============================================================================
# Sourced by flat_timing.tcl once the design is timed. It uses that script's
# slices, run, corner, budgets, uncertainty, out and procedures.

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set port_groups {
  arr   {^arr_}
  post  {^post_}
  cpl   {^cpl_}
  rel   {^rel_}
  cfg   {^cfg_}
  test  {^(scan_en|test_mode|scan_in|scan_out)(\[|$)}
  reset {^rst_n$}
  clock {^clk$}
}
set bit_states {timed tied case constant unused unloaded clock untimed}

# Setup at the slow corner, hold at the fast one
if {$corner eq "SS"} {
  set check      setup
  set path_delay max
} else {
  set check      hold
  set path_delay min
}
set slack_property slack_$path_delay

proc group_of {port} {
  foreach {group pattern} $::port_groups {
    if {[regexp $pattern $port]} {
      return $group
    }
  }
  error "slice port $port is in no port group"
}

proc leaf_pins {pins direction} {
  set found {}
  foreach pin $pins {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# Top ports on a slice pin's net that feed it (input) or that it drives
proc ports_of {ports direction} {
  set found {}
  foreach port $ports {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# Logic value that the timer holds on a driver, 0, 1 or X
proc held_value {object} {
  with_output_to_variable text {report_constant $object}
  if {![regexp {^\s*\S+ ([01X])\M} $text -> value]} {
    error "cannot read the constant of [get_full_name $object]: [string trim $text]"
  }
  return $value
}

# A held driver is set by case analysis where a port in its fan-in carries
# a case setting, and otherwise by a tie cell or by constant logic
proc constant_source {driver} {
  if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    return tied
  }
  foreach start [get_fanin -to $driver -startpoints_only -trace_arcs all] {
    if {[get_property $start is_port]} {
      with_output_to_variable text {report_constant $start}
      if {[string match "*case=*" $text]} {
        return case
      }
    }
  }
  return constant
}

# ----------------------------------------------------------------------------
# State of one slice pin
# ----------------------------------------------------------------------------
# A pin without a timed path must have a reason: it is the clock, its driver
# is held at a constant, or nothing loads it, in the slice (unused) or at the
# top (unloaded).
proc bit_state {pin} {
  if {[llength [get_property $pin clocks]]} {
    return clock
  }
  set slack [get_property $pin $::slack_property]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    return timed
  }

  set name  [get_full_name $pin]
  set inner [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  set outer [get_nets -quiet -of_objects $pin]
  set inside  [expr {[llength $inner] ? [get_pins -quiet -of_objects $inner] : {}}]
  set outside [expr {[llength $outer] ? [get_pins -quiet -of_objects $outer] : {}}]
  set ports   [expr {[llength $outer] ? [get_ports -quiet -of_objects $outer] : {}}]
  if {[get_property $pin direction] eq "input"} {
    foreach port [ports_of $ports input] {
      if {[held_value $port] ne "X"} {
        return case
      }
    }
    set drivers [leaf_pins $outside output]
    set loads   [leaf_pins $inside input]
  } else {
    set drivers [leaf_pins $inside output]
    set loads   [concat [leaf_pins $outside input] [ports_of $ports output]]
  }
  foreach driver $drivers {
    if {[held_value $driver] ne "X"} {
      return [constant_source $driver]
    }
  }
  if {![llength $loads]} {
    return [expr {[get_property $pin direction] eq "input" ? "unused" : "unloaded"}]
  }
  return untimed
}

# ----------------------------------------------------------------------------
# Slice clock reference
# ----------------------------------------------------------------------------
# The slice's SDC counts its input delays from the mean clk arrival at its
# registers, less the SRAMs and clock gates, so each copy's mean is taken
# here in the flat design.
set register_clock_pins [all_registers -clock_pins]

proc slice_clock_mean {slice} {
  set times {}
  foreach pin $::register_clock_pins {
    if {[string first $slice/ [get_full_name $pin]] != 0} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    lappend times [clock_arrival $pin]
  }
  set times [lsearch -all -inline -not $times {}]
  return [list [llength $times] [mean $times]]
}

# Earliest arrival at a slice input's first pins inside the slice, and the
# pin that has it
proc earliest_arrival {pin} {
  set inner [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
  set best {}
  if {[llength $inner]} {
    foreach item [leaf_pins [get_pins -quiet -of_objects $inner] input] {
      set arrival [number $item arrival_min]
      if {$arrival ne "" && ($best eq "" || $arrival < [lindex $best 0])} {
        set best [list $arrival [get_full_name $item]]
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Groups of each slice
# ----------------------------------------------------------------------------
set group_lines {}
set bit_lines {}
set clock_lines {}
set early_lines {}
foreach slice $slices {
  set members [dict create]
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set key [list [group_of $port] [get_property $pin direction]]
    set state [bit_state $pin]
    dict lappend members $key [list $pin $port $state]
    if {$state ne "timed"} {
      lappend bit_lines [format "bit %-9s %-20s %s" $slice $port $state]
    }
  }

  foreach {group pattern} $port_groups {
    foreach direction {input output} {
      set key [list $group $direction]
      if {![dict exists $members $key]} {
        continue
      }
      set counts [dict create]
      foreach state $bit_states {
        dict set counts $state 0
      }
      set timed_pins {}
      set pin_slacks {}
      foreach member [dict get $members $key] {
        lassign $member pin port state
        dict incr counts $state
        if {$state eq "timed"} {
          lappend timed_pins $pin
          lappend pin_slacks [get_property $pin $slack_property]
        }
      }

      # One path for each endpoint, whose worst must agree with the pins'
      set endpoints [dict create]
      set worst none
      if {[llength $timed_pins]} {
        set paths [find_timing_paths -through $timed_pins -path_delay $path_delay \
                     -group_path_count 1000000 -endpoint_path_count 1]
        foreach path $paths {
          dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
        if {![dict size $endpoints]} {
          error "$slice $group $direction: pins have slack but no path was found"
        }
        set path_worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        set worst [tcl::mathfunc::min {*}$pin_slacks]
        if {abs($path_worst - $worst) > 0.1} {
          error "$slice $group $direction: worst path [format %.2f $path_worst] ps against\
                 worst pin [format %.2f $worst] ps"
        }
        set worst [format %.2f $worst]
      }
      lappend group_lines [format "group %-9s %-5s %-6s %4d %4d %4d %4d %4d %4d %4d %4d %4d %6d %9s" \
                             $slice $group $direction [llength [dict get $members $key]] \
                             {*}[dict values $counts] [dict size $endpoints] $worst]
    }
  }

  # Earliest data at each input group against the slice's own reference
  lassign [slice_clock_mean $slice] register_count reference
  if {$reference eq ""} {
    error "$slice: no register of the slice has a clk arrival"
  }
  lappend clock_lines [format "clock %-9s %6d %9.2f" $slice $register_count $reference]
  foreach {group pattern} $port_groups {
    set key [list $group input]
    if {$group eq "clock" || ![dict exists $members $key]} {
      continue
    }
    set measured 0
    set least {}
    foreach member [dict get $members $key] {
      lassign $member pin port state
      if {$state ne "timed"} {
        continue
      }
      set found [earliest_arrival $pin]
      if {![llength $found]} {
        error "$slice $port: timed, but no arrival at its first pins"
      }
      incr measured
      if {![llength $least] || [lindex $found 0] < [lindex $least 0]} {
        set least $found
      }
    }
    if {$measured} {
      lappend early_lines [format "early %-9s %-5s %4d %9.2f %s" $slice $group $measured \
                             [expr {[lindex $least 0] - $reference}] [lindex $least 1]]
    }
  }
}

# ----------------------------------------------------------------------------
# Budgets file
# ----------------------------------------------------------------------------
set commit unknown
if {![catch {exec git rev-parse --short=12 HEAD} head]} {
  set commit $head
  if {[catch {exec git diff --quiet HEAD -- .}]} {
    append commit +changes
  }
}

set handle [open [file join $out budgets.txt] w]
puts $handle "run $run"
puts $handle "commit $commit"
puts $handle "check $check"
foreach name {clk_period input_budget output_budget} {
  puts $handle "$name [dict get $budgets $name]"
}
puts $handle "setup_uncertainty $uncertainty"
puts $handle [format "# %-9s %-5s %-6s %4s %4s %4s %4s %4s %4s %4s %4s %4s %6s %9s" slice group \
                direction bits {*}$bit_states endpoints worst_ps]
foreach line $group_lines {
  puts $handle $line
}
puts $handle "# slice registers mean_ps"
foreach line $clock_lines {
  puts $handle $line
}
puts $handle "# slice group inputs earliest_ps pin"
foreach line $early_lines {
  puts $handle $line
}
foreach line $bit_lines {
  puts $handle $line
}
puts $handle end
close $handle
puts "slice budgets $run: [llength $group_lines] groups, [llength $bit_lines] pins without a timed path"
