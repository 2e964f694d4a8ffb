# ============================================================================
# boundary_clocks.tcl : clock arrivals at the slice boundary, one corner
# ============================================================================
source flow/common/session.tcl

set level  [env_or CLOCK_LEVEL ""]
set corner [env_or CLOCK_CORNER ""]
if {$level ni {tpe_slice tpe_top}} {
  error "CLOCK_LEVEL is '$level', not tpe_slice or tpe_top"
}
if {$corner ni {SS FF}} {
  error "CLOCK_CORNER is '$corner', not SS or FF"
}
source flow/$level/config.tcl
set_thread_count [env_or CLOCK_THREADS 1]

set def_file  [env_or CLOCK_DEF [stage_file final def]]
set spef_file [env_or CLOCK_SPEF [stage_file final spef]]
set out_file  [env_or CLOCK_OUT build/checks/baseline/clocks_${level}_$corner.txt]
set step_cells [env_or CLOCK_STEP_CELLS {}]
set boundary_pattern {^(arr|post|cpl|rel|cfg|rst)_}

foreach path [list $def_file $spef_file] {
  if {![file exists $path]} {
    error "no $path"
  }
}

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
# The SRAM views are typical only. The slice's view of the corner stands in
# for the slice at the top.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $macro_libs] {
  set lib [string map [list _SS_ _${corner}_ _SS.lib _${corner}.lib] $lib]
  if {![file exists $lib]} {
    error "no $corner view $lib"
  }
  read_liberty $lib
}
read_def $def_file

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Read before the SDC, which measures the mean arrival on the routed tree,
# and again after it, as the hand-off's constraints are written
set views_without_drivers 1
set ::clock_tree_built 1
read_spef $spef_file
read_sdc constraints/$design_name.func.sdc
set_propagated_clock [all_clocks]

# The slice's clock port takes, for each slice in turn, the slews that the
# top's session finds at that slice's own pin: early and late, rising and
# falling, as the flat timing sees them there. (One mean late slew for all
# four pins put u_slice2's port registers 2.4 ps late at SS: 1.9 ps from the
# mean, 36.2 ps against its own 30.0, and 0.6 ps from timing its early
# arrivals behind the late slew.) The port has no driver, so the tool adds
# the Elmore delay of the slice's clock net times ln 9 to the slew at its
# loads, 3.3 ps early and 3.8 ps late at SS, where the flat's driven net adds
# under 1 ps; that leaves the slice's registers up to about 0.8 ps late
# against the flat timing (0.3 ps of arrival for each ps of slew at the
# first clock buffers).
set slew_corners {min_rise max_rise min_fall max_fall}
if {$level eq "tpe_slice"} {
  set top_file [env_or CLOCK_TOP_SESSION ""]
  if {![file exists $top_file]} {
    error "no top session '$top_file' to take the clock pin slews from"
  }
  set handle [open $top_file]
  set found [regexp -all -inline -line {^slew (\S+) (\S+) (\S+) (\S+) (\S+)$} [read $handle]]
  close $handle
  set pin_slews [dict create]
  foreach {line slice min_rise max_rise min_fall max_fall} $found {
    dict set pin_slews $slice [list $min_rise $max_rise $min_fall $max_fall]
  }
  if {![dict size $pin_slews]} {
    error "$top_file names no slice pin slew"
  }
}
read_spef $spef_file

# ----------------------------------------------------------------------------
# Arrival helpers
# ----------------------------------------------------------------------------
# Midway between the early and late rising arrival, as the flat timing takes it
proc arrival_pair {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

set arrivals [dict create]
proc arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $name]} {
    set pair [arrival_pair $pin]
    dict set ::arrivals $name [expr {[llength $pair] ? ([lindex $pair 0] + [lindex $pair 1]) / 2.0 : ""}]
  }
  return [dict get $::arrivals $name]
}

proc register_clock_pins {cells} {
  set found {}
  foreach cell $cells {
    if {[get_property $cell is_macro]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# One line for a port's registers: count, earliest, latest and mean arrival
proc register_line {key direction pins} {
  set times [lsearch -all -inline -not [lmap pin $pins {arrival $pin}] {}]
  if {![llength $times]} {
    return [format "%s %s 0 none none none" $key $direction]
  }
  return [format "%s %s %d %.2f %.2f %.2f" $key $direction [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]]
}

set report [open $out_file w]
puts $report "level $level"
puts $report "corner $corner"
puts $report "layout $def_file"
puts $report "parasitics $spef_file"

# ----------------------------------------------------------------------------
# Slice port registers
# ----------------------------------------------------------------------------
# Arrivals count from the slice's clock pin, once for each slice's pin slews.
# Inputs name the registers that capture them, outputs those that launch them.
if {$level eq "tpe_slice"} {
  set port_pins {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp $boundary_pattern $name]} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    lappend port_pins [list $name $direction [register_clock_pins $cells]]
  }
  set clock_port [get_ports clk]
  foreach slice [lsort [dict keys $pin_slews]] {
    lassign [dict get $pin_slews $slice] min_rise max_rise min_fall max_fall
    set_input_transition -rise -min $min_rise $clock_port
    set_input_transition -rise -max $max_rise $clock_port
    set_input_transition -fall -min $min_fall $clock_port
    set_input_transition -fall -max $max_fall $clock_port
    set ::arrivals [dict create]
    puts $report [format "clock slew %s %.4f %.4f %.4f %.4f" $slice $min_rise $max_rise $min_fall $max_fall]
    foreach item $port_pins {
      lassign $item name direction pins
      puts $report [register_line "port $slice $name" $direction $pins]
    }
  }
}

# ----------------------------------------------------------------------------
# Slice pins and spine boundary registers
# ----------------------------------------------------------------------------
# Inputs of a slice name the spine registers that launch them, outputs those
# that capture them.
if {$level eq "tpe_top"} {
  set slices [lsort [lmap cell [get_cells -filter "ref_name == $slice_master" *] {get_full_name $cell}]]
  if {![llength $slices]} {
    error "no instance of $slice_master"
  }
  foreach slice $slices {
    set clock_pin [get_pins $slice/clk]
    set pair [arrival_pair $clock_pin]
    if {![llength $pair]} {
      error "no clk arrival at $slice/clk"
    }
    puts $report [format "pin %s %.2f %.2f %.2f" $slice {*}$pair [get_property $clock_pin slew_max_rise]]
    puts $report [format "slew %s %.4f %.4f %.4f %.4f" $slice \
                    {*}[lmap name $slew_corners {get_property $clock_pin slew_$name}]]
    foreach pin [get_pins $slice/*] {
      set port [string range [get_full_name $pin] [string length $slice/] end]
      if {![regexp $boundary_pattern $port]} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set cells [get_fanin -to $pin -startpoints_only -only_cells]
      } else {
        set cells [get_fanout -from $pin -endpoints_only -only_cells]
      }
      puts $report [register_line "spine $slice $port" $direction [register_clock_pins $cells]]
    }
  }

  # --------------------------------------------------------------------------
  # Delay steps at a slice pin
  # --------------------------------------------------------------------------
  # One cell is put ahead of the first slice's clock pin and takes each
  # candidate's master in turn. Its new net has no parasitics, so a second
  # reading with a known load on it gives each cell's drive resistance, from
  # which a wire's delay is estimated. The session ends with the cell in.
  set slice [lindex $slices 0]
  set clock_pin [get_pins $slice/clk]
  set base [arrival $clock_pin]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [lmap value [lrange [[[ord::get_db_block] findITerm "$slice/clk"] getAvgXY] 1 2] {
    expr {$value / double($dbu)}}]
  set probe_load 5.0
  set buffer ""
  foreach cell $step_cells {
    if {![llength [get_lib_cells -quiet */$cell]]} {
      error "no cell $cell in the $corner views"
    }
    if {$buffer eq ""} {
      set buffer [insert_buffer -load_pins $clock_pin -buffer_cell $cell -location $location \
                    -buffer_name boundary_step -net_name boundary_step]
      set probe_net [get_nets -of_objects $clock_pin]
    } else {
      replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
    }
    set pair [arrival_pair $clock_pin]
    set_load $probe_load $probe_net
    set loaded [arrival_pair $clock_pin]
    set_load 0 $probe_net
    if {![llength $pair] || ![llength $loaded]} {
      error "no clk arrival at $slice/clk behind $cell"
    }
    set step [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0 - $base}]
    set slope [expr {(([lindex $loaded 0] + [lindex $loaded 1]) / 2.0 - $base - $step) / $probe_load}]
    puts $report [format "step %s %s %.2f %.4f" $slice $cell $step $slope]
  }
}

puts $report "end"
close $report
puts "boundary clocks $level $corner: $out_file"
