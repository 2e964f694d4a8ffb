# ============================================================================
# flat_timing.tcl : flat timing of the top with four slices
# ============================================================================
source flow/common/session.tcl
source flow/tpe_slice/config.tcl
set_thread_count [env_or FLAT_THREADS $thread_count]

set run    [env_or FLAT_RUN func_SS]
set inputs [env_or FLAT_INPUTS build/checks/export]
set out    [env_or FLAT_DIR build/checks/flat/$run]

# Speed grade by the suffix of its mode files: empty for 800 MHz, _1ghz
set grade  [env_or FLAT_GRADE ""]
if {$grade ni {"" _1ghz}} {
  error "FLAT_GRADE is $grade, not empty or _1ghz"
}
lassign [split $run _] mode corner
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "FLAT_RUN is $run, not one of func_SS, func_FF, shift_SS and shift_FF"
}
file mkdir $out

set slices   {u_slice0 u_slice1 u_slice2 u_slice3}
set failures {}

proc read_text {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------------
# Exported levels
# ----------------------------------------------------------------------------
# Each level's note names the database that its netlist and parasitics
# came from
set databases [dict create]
set stages    [dict create]
set kinds     [dict create]
set extracted 1
set trees     1
foreach level {tpe_top tpe_slice} {
  set note_file [file join $inputs $level parasitics.txt]
  set note [read_text $note_file]
  if {![regexp -line {^database (\S+)$} $note -> database] ||
      ![regexp -line {^stage (\S+)$} $note -> stage] ||
      ![regexp -line {^parasitics (\S+)$} $note -> kind] ||
      ![regexp -line {^tree (\S+)$} $note -> tree]} {
    error "$note_file names no database, stage, parasitics or tree"
  }
  puts "database: $database"
  dict set databases $level $database
  dict set stages $level $stage
  dict set kinds $level $kind
  if {$kind ne "extracted"} {
    set extracted 0
  }
  if {$tree ne "built"} {
    set trees 0
  }
}
set parasitics [expr {$extracted ? "extracted" : "estimated"}]
set clocks     [expr {$trees ? "propagated" : "ideal"}]

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
# One corner a session. The SRAM views exist at the typical corner only, and
# the SDC derates them.
foreach lib [string map [list _SS_ _${corner}_] $cell_libs] {
  if {![file exists $lib]} {
    error "no $corner view $lib"
  }
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# Clocks are propagated once both levels have their trees, and the run is
# judged only on extracted parasitics with propagated clocks.
read_verilog [file join $inputs tpe_top tpe_top.v]
read_verilog [file join $inputs tpe_slice tpe_slice.v]
link_design tpe_top

foreach slice $slices {
  if {[llength [get_cells -quiet $slice]] != 1} {
    error "the top has no instance $slice"
  }
}

# Each copy of the slice takes the slice's own parasitics. The files are read
# again after the SDC, whose loads would otherwise be timed without them.
proc read_parasitics {} {
  read_spef [file join $::inputs tpe_top tpe_top.spef]
  foreach slice $::slices {
    read_spef -path $slice [file join $::inputs tpe_slice tpe_slice.spef]
  }
}

read_parasitics
if {$trees} {
  set clock_tree_built 1
}
read_sdc constraints/tpe_top$grade.$mode.sdc
if {$trees} {
  set_propagated_clock [all_clocks]
}
read_parasitics

with_output_to_variable annotation {report_parasitic_annotation}

# ----------------------------------------------------------------------------
# Slice budgets
# ----------------------------------------------------------------------------
# The slice's mode file of the grade sets its budgets, period and setup
# uncertainty, all in ps.
set slice_mode [read_text constraints/tpe_slice$grade.$mode.sdc]
set budgets [dict create]
foreach name {clk_period input_budget output_budget setup_uncertainty} {
  if {![regexp "\nset $name +(\[0-9.\]+)" $slice_mode -> value]} {
    error "constraints/tpe_slice$grade.$mode.sdc sets no $name"
  }
  dict set budgets $name $value
}
set uncertainty [dict get $budgets setup_uncertainty]
set input_limit  [dict get $budgets input_budget]
set output_limit [expr {[dict get $budgets clk_period] - [dict get $budgets output_budget] - $uncertainty}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc number {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return ""
}

# Early and late clock arrival at a register clock pin, midway between them
set clock_arrivals [dict create]
proc clock_arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::clock_arrivals $name]} {
    with_output_to_variable text {report_arrival $pin}
    set value ""
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set value [expr {($early + $late) / 2.0}]
    }
    dict set ::clock_arrivals $name $value
  }
  return [dict get $::clock_arrivals $name]
}

proc mean {values} {
  set values [lsearch -all -inline -not $values {}]
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pins_of {pins direction} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  return $found
}

proc end_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin is_register_clock]} {
        lappend found $clock_pin
      }
    }
  }
  return $found
}

proc minimum {values} {
  set values [lsearch -all -inline -not $values {}]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc maximum {values} {
  set values [lsearch -all -inline -not $values {}]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

proc shown {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format %.1f $value]
}

set figures [dict create]
proc figure {name value} {
  dict set ::figures $name $value
}

# Keeps a named limit and records a miss
proc judge {name value limit sense} {
  if {$value eq ""} {
    lappend ::failures "$name: not measured"
  } elseif {($sense eq "min" && $value < $limit) || ($sense eq "max" && $value > $limit)} {
    lappend ::failures "$name: [shown $value] ps against [shown $limit] ps"
  }
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
figure wns_setup_ps $setup_wns
figure tns_setup_ps $setup_tns
figure wns_hold_ps  $hold_wns
judge "worst setup slack" $setup_wns 0 min
judge "worst hold slack"  $hold_wns 0 min

# Ends of the worst setup and hold path, which must carry the worst slack
set worst_paths [dict create]
foreach check {setup hold} delay {max min} worst [list $setup_wns $hold_wns] {
  set least {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    if {![llength $least] || [get_property $path slack] < [get_property [lindex $least 0] slack]} {
      set least [list $path]
    }
  }
  if {![llength $least]} {
    lappend failures "worst $check path: not found"
    dict set worst_paths $check [list "" none none]
    continue
  }
  set path [lindex $least 0]
  set slack [get_property $path slack]
  if {abs($slack - $worst) > 0.01} {
    lappend failures "worst $check path: [shown $slack] ps against a worst slack of [shown $worst] ps"
  }
  dict set worst_paths $check [list $slack [get_full_name [get_property $path startpoint]] \
                                 [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Slice boundaries
# ----------------------------------------------------------------------------
# Test controls are held by case analysis and the clock is no data, so the
# boundary is every other port. The crossing wire is charged to the top on
# both sides: an input's arrival is taken at the slice's first pin and an
# output's at the slice's driver.
set buses {arr post cpl rel cfg rst}
set boundary_lines {}
set skew_lines {}

foreach slice $slices {
  set in_pins  {}
  set out_pins {}
  set skew_pairs {}
  set slice_clocks [dict create]
  set spine_clocks [dict create]
  set bus_setup  [dict create]
  set bus_hold   [dict create]
  set arrival_of [dict create input {} output {}]
  set setup_of   [dict create input {} output {}]
  set hold_of    [dict create input {} output {}]
  foreach bus $buses {
    dict set bus_setup $bus {}
    dict set bus_hold $bus {}
  }
  set untimed 0

  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    if {![regexp {^(arr|post|cpl|rel|cfg|rst)_} $port -> bus]} {
      continue
    }
    set inner [get_nets [string map {[ \\[ ] \\]} [get_full_name $pin]]]
    set outer [get_pins -of_objects [get_nets -of_objects $pin]]
    set direction [get_property $pin direction]
    set inside  {}
    set outside {}
    foreach item [get_pins -of_objects $inner] {
      if {![get_property $item is_hierarchical]} {
        lappend inside $item
      }
    }
    foreach item $outer {
      if {![get_property $item is_hierarchical]} {
        lappend outside $item
      }
    }
    if {$direction eq "input"} {
      lappend in_pins $pin
      set near    [pins_of $inside input]
      set launch  [register_clock_pins [get_fanin -to [pins_of $outside output] -startpoints_only]]
      set capture [end_clock_pins [get_fanout -from $near -endpoints_only]]
      set spine_side $launch
      set slice_side $capture
    } else {
      lappend out_pins $pin
      set near    [pins_of $inside output]
      set launch  [register_clock_pins [get_fanin -to $near -startpoints_only]]
      set capture [end_clock_pins [get_fanout -from [pins_of $outside input] -endpoints_only]]
      set spine_side $capture
      set slice_side $launch
    }

    set arrivals [lmap item $near {number $item arrival_max}]
    set setup    [minimum [lmap item $near {number $item slack_max}]]
    set hold     [minimum [lmap item $near {number $item slack_min}]]
    if {$setup eq ""} {
      incr untimed
      continue
    }
    dict lappend bus_setup $bus $setup
    dict lappend bus_hold  $bus $hold
    dict lappend arrival_of $direction {*}$arrivals
    dict lappend setup_of $direction $setup
    dict lappend hold_of $direction $hold

    # Clock arrivals of the registers on either side of this port
    set launch_times  {}
    set capture_times {}
    foreach clock_pin $spine_side {
      dict set spine_clocks [get_full_name $clock_pin] [clock_arrival $clock_pin]
    }
    foreach clock_pin $slice_side {
      dict set slice_clocks [get_full_name $clock_pin] [clock_arrival $clock_pin]
    }
    foreach clock_pin $launch {
      lappend launch_times [clock_arrival $clock_pin]
    }
    foreach clock_pin $capture {
      lappend capture_times [clock_arrival $clock_pin]
    }
    set launch_times  [lsearch -all -inline -not $launch_times {}]
    set capture_times [lsearch -all -inline -not $capture_times {}]
    if {[llength $launch_times] && [llength $capture_times]} {
      lappend skew_pairs [expr {max(abs([maximum $launch_times] - [minimum $capture_times]),
                                    abs([maximum $capture_times] - [minimum $launch_times]))}]
    }
  }

  # The slice's budgets count from the mean clock arrival of its port
  # registers
  set slice_insertion [mean [dict values $slice_clocks]]
  set spine_insertion [mean [dict values $spine_clocks]]
  set pair_skew [maximum $skew_pairs]
  figure skew.$slice.pair_ps $pair_skew
  figure skew.$slice.slice_insertion_ps $slice_insertion
  figure skew.$slice.spine_insertion_ps $spine_insertion
  figure skew.$slice.slice_registers [dict size $slice_clocks]
  figure skew.$slice.spine_registers [dict size $spine_clocks]
  lappend skew_lines [format "%-9s %12s %12s %10s %8d %8d" $slice [shown $slice_insertion] \
                        [shown $spine_insertion] [shown $pair_skew] [dict size $slice_clocks] \
                        [dict size $spine_clocks]]

  set reference [expr {$slice_insertion eq "" ? 0.0 : $slice_insertion}]
  foreach direction {input output} side {in out} limit [list $input_limit $output_limit] {
    set worst_arrival [maximum [dict get $arrival_of $direction]]
    set relative [expr {$worst_arrival eq "" ? "" : $worst_arrival - $reference}]
    figure $slice.$side.setup_slack_ps [minimum [dict get $setup_of $direction]]
    figure $slice.$side.hold_slack_ps [minimum [dict get $hold_of $direction]]
    figure $slice.$side.arrival_ps $relative
    figure $slice.$side.budget_ps $limit
    judge "$slice $direction arrival at the boundary" $relative $limit max
  }
  foreach bus $buses {
    figure bus.$bus.$slice.setup_slack_ps [minimum [dict get $bus_setup $bus]]
    figure bus.$bus.$slice.hold_slack_ps  [minimum [dict get $bus_hold $bus]]
  }
  figure $slice.untimed_bits $untimed
  lappend boundary_lines [format "%-9s %8s %8s %8s %8s   %8s %8s %8s %8s   %6d" $slice \
                            [shown [dict get $figures $slice.in.arrival_ps]] [shown $input_limit] \
                            [shown [dict get $figures $slice.in.setup_slack_ps]] \
                            [shown [dict get $figures $slice.in.hold_slack_ps]] \
                            [shown [dict get $figures $slice.out.arrival_ps]] [shown $output_limit] \
                            [shown [dict get $figures $slice.out.setup_slack_ps]] \
                            [shown [dict get $figures $slice.out.hold_slack_ps]] $untimed]
  dict set boundary_pins $slice in  $in_pins
  dict set boundary_pins $slice out $out_pins
}

# ----------------------------------------------------------------------------
# Merge paths
# ----------------------------------------------------------------------------
# The completion and release readies of each slice's mid station pass the
# round-robin merge, and its data runs from that station through the merge to
# the south output station.
set registers [all_registers -cells]
proc registers_under {prefix} {
  set found {}
  foreach cell $::registers {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend found $cell
    }
  }
  return $found
}

set merge_lines {}
foreach kind {cpl rel} {
  set merge_cells [get_cells -quiet u_${kind}_merge.*]
  set merge_pins {}
  foreach cell $merge_cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        lappend merge_pins $pin
      }
    }
  }
  set south [registers_under u_io_south.u_${kind}_station.]
  foreach index {0 1 2 3} {
    set station [registers_under "g_egress\[$index\].u_${kind}_station."]
    if {![llength $station] || ![llength $south] || ![llength $merge_pins]} {
      figure merge.$kind.u_slice$index.forward_ps ""
      figure merge.$kind.u_slice$index.ready_ps ""
      judge "merge $kind u_slice$index" "" 0 min
      continue
    }
    foreach path {forward ready} {
      if {$path eq "forward"} {
        set paths [find_timing_paths -from $station -to $south -path_delay max]
      } else {
        set paths [find_timing_paths -through $merge_pins -to $station -path_delay max]
      }
      set slack ""
      set ends ""
      if {[llength $paths]} {
        set first [lindex $paths 0]
        set slack [get_property $first slack]
        set ends "[get_full_name [get_property $first startpoint]] to [get_full_name [get_property $first endpoint]]"
      }
      figure merge.$kind.u_slice$index.${path}_ps $slack
      judge "merge $kind u_slice$index $path" $slack 0 min
      lappend merge_lines [format "%-4s %-9s %-8s %8s  %s" $kind u_slice$index $path [shown $slack] $ends]
    }
  }
}

# ----------------------------------------------------------------------------
# Spine segments
# ----------------------------------------------------------------------------
# Inbound buses run from the south station to the mid dispatch station and
# their readies back.
foreach kind {arr post} {
  set south [registers_under u_io_south.u_${kind}_station.]
  set mid   [registers_under u_${kind}_dispatch.]
  set slacks {}
  if {[llength $south] && [llength $mid]} {
    foreach {from to} [list $south $mid $mid $south] {
      foreach path [find_timing_paths -from $from -to $to -path_delay max] {
        lappend slacks [get_property $path slack]
      }
    }
  }
  figure bus.$kind.spine.setup_slack_ps [minimum $slacks]
  judge "spine $kind south to mid" [minimum $slacks] 0 min
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
if {!$extracted} {
  lappend failures "not judged: some parasitics are placement estimates"
}
if {!$trees} {
  lappend failures "not judged: clocks are ideal, since a level has no clock tree"
}
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]

set report [open [file join $out report.txt] w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report ""
dict for {level stage} $stages {
  puts $report "$level: [dict get $databases $level], stage $stage, parasitics [dict get $kinds $level]"
}
puts $report "clocks: $clocks"
puts $report [string trim $annotation]
puts $report ""
puts $report [format "%-26s %10.1f ps" "worst setup slack" $setup_wns]
puts $report [format "%-26s %10.1f ps" "total negative setup slack" $setup_tns]
puts $report [format "%-26s %10.1f ps" "worst hold slack" $hold_wns]
puts $report ""
dict for {check ends} $worst_paths {
  lassign $ends slack start end
  puts $report "worst $check path [shown $slack] ps, from $start to $end"
}
puts $report ""
puts $report "Slice boundaries (arrival from the slice's mean clock arrival, ps)"
puts $report [format "%-9s %8s %8s %8s %8s   %8s %8s %8s %8s   %6s" slice in limit setup hold \
                out limit setup hold untimed]
foreach line $boundary_lines {
  puts $report $line
}
puts $report ""
puts $report "Boundary registers (clock arrival, ps)"
puts $report [format "%-9s %12s %12s %10s %8s %8s" slice "slice ports" "spine side" "pair skew" slice spine]
foreach line $skew_lines {
  puts $report $line
}
puts $report ""
puts $report "Merge paths (setup slack, ps)"
foreach line $merge_lines {
  puts $report $line
}
puts $report ""
foreach failure $failures {
  puts $report "miss: $failure"
}
puts $report "result $result"
puts $report ""

# Worst path through each boundary, both ways, at setup and at hold
foreach slice $slices {
  foreach side {in out} {
    foreach delay {max min} {
      puts $report "==== $slice $side [expr {$delay eq {max} ? {setup} : {hold}}]"
      close $report
      report_checks -through [dict get $boundary_pins $slice $side] -path_delay $delay \
        -fields {slew cap input_pins} -digits 1 >> [file join $out report.txt]
      set report [open [file join $out report.txt] a]
    }
  }
}
close $report

set handle [open [file join $out figures.txt] w]
puts $handle "run $run"
dict for {level stage} $stages {
  puts $handle "database.$level [dict get $databases $level]"
  puts $handle "stage.$level $stage"
  puts $handle "parasitics.$level [dict get $kinds $level]"
}
puts $handle "parasitics $parasitics"
puts $handle "clocks $clocks"
foreach {name value} $figures {
  puts $handle "$name [expr {$value eq {} ? {none} : [format %.2f $value]}]"
}
dict for {check ends} $worst_paths {
  lassign $ends slack start end
  puts $handle "worst_$check.slack_ps [expr {$slack eq {} ? {none} : [format %.2f $slack]}]"
  puts $handle "worst_$check.startpoint $start"
  puts $handle "worst_$check.endpoint $end"
}
puts $handle "result $result"
close $handle

puts "flat timing $run: $result"
dict for {check ends} $worst_paths {
  lassign $ends slack start end
  puts "  worst $check [shown $slack] ps, from $start to $end"
}
foreach failure $failures {
  puts "  miss: $failure"
}

# ----------------------------------------------------------------------------
# Failing paths
# ----------------------------------------------------------------------------
# With FLAT_PATHS set to 1, the worst path of every endpoint under
# FLAT_PATHS_SLACK (0 ps unless set) is written out with its input pins, so
# that a what-if run can class them.
if {[env_or FLAT_PATHS 0]} {
  set slack_limit [env_or FLAT_PATHS_SLACK 0]
  foreach check {setup hold} delay {max min} {
    sta::redirect_file_begin [file join $out paths_$check.txt]
    report_checks -path_delay $delay -group_path_count 400000 -endpoint_path_count 1 \
      -slack_max $slack_limit -fields {input_pin} -digits 1
    sta::redirect_file_end
  }
}

# ----------------------------------------------------------------------------
# Slice port groups
# ----------------------------------------------------------------------------
source scripts/slice_budgets.tcl
