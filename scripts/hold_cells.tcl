# ============================================================================
# hold_cells.tcl : hold cells of a routed level by class and cause
# ============================================================================
source flow/common/session.tcl
source flow/common/spares.tcl
set level [env_or HOLD_LEVEL tpe_slice]
if {$level ni {tpe_slice tpe_top}} {
  error "HOLD_LEVEL is $level, not tpe_slice or tpe_top"
}
source flow/$level/config.tcl

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
# The top repairs hold with the kit's delay cells, which setup and design
# repair may also take as plain buffers. Every delay cell counts as a hold
# cell, as in the top's stage summary, and a chain of delay cells that hold
# repair did not insert stands in a class of its own. Endpoints whose slack
# without their chain stays under the level's full repair margin (ps), or
# its shift margin on a shift hop, count as served by the chain.
if {$level eq "tpe_slice"} {
  source flow/tpe_slice/corners.tcl
  set history_stages {cts groute route}
  set default_pattern hold*
  set default_classes {scan_shift flop_to_flop input_to_flop flop_to_sram sram_to_flop to_output other}
  set summary_label "hold buffers"
  set repair_margin $groute_hold_margin
  set shift_margin $shift_hold_margin
} else {
  source flow/tpe_top/stages.tcl
  set history_stages {place stitch clock route hold}
  set default_pattern {hold[0-9]*}
  set default_classes {scan_shift flop_to_flop input_to_flop flop_to_slice slice_to_flop input_to_slice
                       slice_to_output to_output repair_buffer other}
  set summary_label "hold cells"
  set repair_margin $hold_margin
  set shift_margin $shift_hold_margin
  set shift_sdc_file [env_or TOP_SHIFT_SDC constraints/tpe_top_1ghz.shift.sdc]
  set macro_masters {}

  proc open_stage_corners {stage} {
    open_corners $stage
  }

  proc read_enable_free_sdc {} {
    set ::sdc_file $::shift_sdc_file
    read_built_constraints
    unset_case_analysis [get_ports $::scan_enable_port]
  }
}
set_thread_count [env_or HOLD_THREADS 2]

# The database's folder names its stage. The earlier back-end stages, whose
# netlists date each cell, are those of the release 1.0 layout, on which
# later releases are taken by ECO.
set database [env_or HOLD_DB build/$level/final/$level.odb]
if {[file tail $database] ne "$design_name.odb"} {
  error "HOLD_DB is $database, not a database of $design_name"
}
set stage     [file tail [file dirname $database]]
set build_dir [file dirname [file dirname $database]]
set summary   [env_or HOLD_SUMMARY [file join [file dirname $database] summary.txt]]
set history   [env_or HOLD_STAGES build/$level]
set pattern   [env_or HOLD_PATTERN $default_pattern]
set masters   [env_or HOLD_MASTERS [expr {$level eq "tpe_top" ? "HB*" : ""}]]
set out       [env_or HOLD_DIR build/checks/hold]
file mkdir $out
puts "database: $database"

open_stage_corners $stage
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Hold cells by name
# ----------------------------------------------------------------------------
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]
      || ($masters ne "" && [string match $masters [[$inst getMaster] getName]])} {
    dict set hold_cells [$inst getName] $inst
  }
}
if {![dict size $hold_cells]} {
  error "no instance matches the hold cell pattern $pattern"
}

# ----------------------------------------------------------------------------
# Hold cells by structure
# ----------------------------------------------------------------------------
# Every named cell must be a buffer on a data net. A buffer of another name
# that a hold cell drives and that drives hold cells alone sits inside a
# chain, and is counted with it.
proc is_buffer {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  return [expr {[llength $cell] && [[lindex $cell 0] is_buffer]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffer_nets {inst} {
  set input  ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  return [list $input $output]
}

dict for {name inst} $hold_cells {
  if {![is_buffer $inst]} {
    error "$name ([[$inst getMaster] getName]) matches $pattern but is no buffer"
  }
  foreach net [buffer_nets $inst] {
    if {$net eq "NULL" || $net eq ""} {
      error "$name has an unconnected pin"
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "$name matches $pattern but sits on clock net [$net getName]"
    }
  }
}

set inner_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $hold_cells $name] || ![is_buffer $inst]} {
    continue
  }
  lassign [buffer_nets $inst] input output
  if {$input in {"" NULL} || $output in {"" NULL} || [$output getSigType] eq "CLOCK"} {
    continue
  }
  set driver [net_driver $input]
  if {$driver eq "" || ![dict exists $hold_cells [$driver getName]]} {
    continue
  }
  set loads [net_loads $output]
  set inner [llength $loads]
  foreach load $loads {
    if {![dict exists $hold_cells [[$load getInst] getName]]} {
      set inner 0
    }
  }
  if {$inner && ![llength [$output getBTerms]]} {
    dict set inner_cells $name $inst
  }
}
set chain_cells [dict merge $hold_cells $inner_cells]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spares are known by the name rule spare_NN_KIND of the cluster table. Their
# inputs are tied, so no hold chain may hold one or end at one.
set spare_kinds [dict create]
foreach {kind master_name row} $spare_cells {
  dict set spare_kinds $kind $master_name
}
set spares [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]{2}_(\w+)$} [$inst getName] -> kind] && [dict exists $spare_kinds $kind]} {
    dict set spares [$inst getName] $inst
    if {[[$inst getMaster] isSequential]} {
      incr spare_flops
    }
  }
}
set spares_in_chains [llength [lmap name [dict keys $chain_cells] {
  if {![dict exists $spares $name]} continue
  set name
}]]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Cells joined by a net belong to one chain. Its exits are the outputs that
# reach a pin outside the chain.
set parent [dict create]
dict for {name inst} $chain_cells {
  dict set parent $name $name
}

proc chain_root {name} {
  while {[dict get $::parent $name] ne $name} {
    set name [dict get $::parent $name]
  }
  return $name
}

dict for {name inst} $chain_cells {
  lassign [buffer_nets $inst] input output
  foreach load [net_loads $output] {
    set other [[$load getInst] getName]
    if {[dict exists $chain_cells $other]} {
      dict set parent [chain_root $other] [chain_root $name]
    }
  }
}

set chains [dict create]
dict for {name inst} $chain_cells {
  dict lappend chains [chain_root $name] $name
}

proc chain_exits {members} {
  set exits {}
  foreach name $members {
    set inst [dict get $::chain_cells $name]
    lassign [buffer_nets $inst] input output
    set outside [llength [$output getBTerms]]
    foreach load [net_loads $output] {
      if {![dict exists $::chain_cells [[$load getInst] getName]]} {
        set outside 1
      }
    }
    if {$outside} {
      lappend exits [get_pins [string map {\\ {}} $name]/Y]
    }
  }
  return $exits
}

# ----------------------------------------------------------------------------
# Stage of each cell
# ----------------------------------------------------------------------------
# A cell belongs to the first stage whose netlist holds it as a cell of the
# same kind (BUF, HB). Each session of the layout tool numbers its new cells
# from the start, so a name alone can be that of an older, other cell.
proc cell_kind {master} {
  if {[regexp {^[A-Z]+} $master kind]} {
    return $kind
  }
  return $master
}

set stage_of [dict create]
foreach earlier $history_stages {
  set netlist [file join $history $earlier $design_name.v]
  if {![file exists $netlist]} {
    error "no netlist of stage $earlier at $netlist"
  }
  set handle [open $netlist]
  set kinds [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^ ([A-Za-z0-9_]+) (\S+) \(} $line -> master name]} {
      dict set kinds $name [cell_kind $master]
    }
  }
  close $handle
  dict for {name inst} $chain_cells {
    if {![dict exists $stage_of $name] && [dict exists $kinds $name]
        && [dict get $kinds $name] eq [cell_kind [[$inst getMaster] getName]]} {
      dict set stage_of $name $earlier
    }
  }
}
foreach name [dict keys $chain_cells] {
  if {![dict exists $stage_of $name]} {
    dict set stage_of $name $stage
  }
}

# ----------------------------------------------------------------------------
# Path class
# ----------------------------------------------------------------------------
set scan_ports [list $scan_enable_port $scan_in_port $scan_out_port]

# A bus port or slice pin is named by its base name
proc base_name {name} {
  return [regsub {\[[0-9]+\]$} $name {}]
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in $::macro_masters} {
    return sram
  }
  if {$::level eq "tpe_top" && $cell eq $::slice_master} {
    return slice
  }
  return register
}

# Scan pins of a slice count with the scan ports
proc scan_pin {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[base_name [get_full_name $pin]] in $::scan_ports}]
  }
  set name [get_property $pin lib_pin_name]
  if {[pin_kind $pin] eq "slice"} {
    return [expr {[base_name $name] in $::scan_ports}]
  }
  return [expr {$name in {SI SE}}]
}

proc path_class {start end} {
  set start_kind [pin_kind $start]
  set end_kind   [pin_kind $end]
  if {$end_kind eq "port"} {
    if {[base_name [get_full_name $end]] eq $::scan_out_port} {
      return scan_shift
    }
    if {$start_kind eq "slice"} {
      return slice_to_output
    }
    return to_output
  }
  if {$end_kind eq "register" && [get_property $end lib_pin_name] eq "SI"} {
    return scan_shift
  }
  if {$start_kind eq "port" && [base_name [get_full_name $start]] eq $::scan_in_port} {
    return scan_shift
  }
  foreach pin [list $start $end] {
    if {[pin_kind $pin] eq "slice" && [base_name [get_property $pin lib_pin_name]] in {scan_in scan_out}} {
      return scan_shift
    }
  }
  switch -- $start_kind,$end_kind {
    register,register { return flop_to_flop }
    port,register     { return input_to_flop }
    register,sram     { return flop_to_sram }
    sram,register     { return sram_to_flop }
    register,slice    { return flop_to_slice }
    slice,register    { return slice_to_flop }
    port,slice        { return input_to_slice }
  }
  return other
}

# Scan hops, the scan ports and the enable's own pins serve shift alone
proc path_mode {start end} {
  foreach pin [list $start $end] {
    if {[scan_pin $pin]} {
      return shift
    }
  }
  return func
}

# ----------------------------------------------------------------------------
# Endpoints of each chain
# ----------------------------------------------------------------------------
# Each chain's endpoints are timed in the functional SDC and in the shift
# SDC with scan_en free, at both corners. The slack without the chain is
# the slack less the chain's delay on that path. The skew and the launch
# delay are those of the fast corner's path.

# A slice's port registers take the clock at its pin plus the tree inside
# it, as its port registers' measured insertion gives that at the fast corner
proc slice_tree {pin} {
  if {[$pin is_top_level_port] || [pin_kind $pin] ne "slice"} {
    return 0.0
  }
  set clock_pin [[$pin instance] find_pin clk]
  return [port_insertion FF [get_property $clock_pin slew_max_rise]]
}

proc launch_clock_arrival {start} {
  if {[$start is_top_level_port]} {
    return ""
  }
  set cell [$start instance]
  foreach port {CLK clk} {
    set pin [$cell find_pin $port]
    if {$pin ne "NULL" && $pin ne ""} {
      return [get_property $pin arrival_min_rise]
    }
  }
  error "no clock pin on the launch cell of [get_full_name $start]"
}

# A path out of a slice starts at its clock pin, and is named by the
# slice's output pin that it leaves by
proc launch_pin {path_end points} {
  set start [$path_end startpoint]
  if {[pin_kind $start] ne "slice"} {
    return $start
  }
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    if {![$pin is_top_level_port] && [$pin instance] eq [$start instance]} {
      return $pin
    }
  }
  return $start
}

proc time_chains {setup} {
  dict for {root members} $::chains {
    set exits [chain_exits $members]
    if {![llength $exits]} {
      continue
    }
    foreach corner $::timing_corners {
      set ends [find_timing_paths -path_delay min -through $exits -corner $corner \
                  -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path_end $ends {
        if {![$path_end is_check] && ![$path_end is_output_delay]} {
          continue
        }
        set points [$path_end points]
        set entry ""
        set exit  ""
        foreach point $points {
          set pin [$point pin]
          if {[$pin is_top_level_port]} {
            continue
          }
          if {[dict exists $::chain_cells [get_full_name [$pin instance]]]} {
            if {$entry eq ""} {
              set entry [$point arrival]
            }
            set exit [$point arrival]
          }
        }
        if {$entry eq ""} {
          continue
        }
        set start [launch_pin $path_end $points]
        set end   [$path_end endpoint]
        set end_name [get_full_name $end]
        set slack [expr {[$path_end slack] * 1e12}]
        set chain_delay [expr {($exit - $entry) * 1e12}]
        set without [expr {$slack - $chain_delay}]
        set key [list $root $end_name]
        if {$corner eq "FF" && (![dict exists $::fast $key] || [dict get $::fast $key without] > $without)} {
          set capture  [expr {[$path_end target_clk_arrival] * 1e12}]
          set arrival  [expr {[$path_end data_arrival_time] * 1e12}]
          set required [expr {[$path_end data_required_time] * 1e12}]
          set launch_clock [launch_clock_arrival $start]
          if {$launch_clock eq ""} {
            set launch_clock [expr {[[lindex $points 0] arrival] * 1e12}]
          }
          set launch_clock [expr {$launch_clock + [slice_tree $start]}]
          set capture [expr {$capture + [slice_tree $end]}]
          dict set ::fast $key [dict create without $without skew [expr {$capture - $launch_clock}] \
                                  launch [expr {$arrival - $launch_clock - $chain_delay}] \
                                  check [expr {$required - $capture}]]
        }
        if {[dict exists $::timed $key] && [dict get $::timed $key without] <= $without} {
          dict set ::timed $key setups [lsort -unique [concat [dict get $::timed $key setups] $setup]]
          continue
        }
        set record [dict create start [get_full_name $start] end $end_name corner $corner \
                      class [path_class $start $end] mode [path_mode $start $end] \
                      slack $slack chain_delay $chain_delay without $without setups $setup]
        if {[dict exists $::timed $key]} {
          dict set record setups [lsort -unique [concat [dict get $::timed $key setups] $setup]]
        }
        dict set ::timed $key $record
      }
    }
  }
}

# The fast corner's skew, launch delay and check of an endpoint are kept
# even where the slow corner leaves less slack without the chain
set timed [dict create]
set fast  [dict create]
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef [stage_file $stage spef]
time_chains func

read_enable_free_sdc
time_chains shift

dict for {key record} $timed {
  if {![dict exists $fast $key]} {
    error "endpoint [lindex $key 1] of chain [lindex $key 0] has no path at the fast corner"
  }
  dict set timed $key [dict merge $record [dict filter [dict get $fast $key] key skew launch check]]
}

# ----------------------------------------------------------------------------
# Chains by class, mode and cause
# ----------------------------------------------------------------------------
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc cause {class skew check} {
  if {$skew eq ""} {
    return unknown
  }
  if {$class eq "sram_to_flop" && $skew >= $check} {
    return sram_lead
  }
  if {$class in {slice_to_flop slice_to_output} && $skew >= $check} {
    return slice_lead
  }
  if {$skew >= $check} {
    return skew
  }
  return launch_delay
}

proc margin_of {record} {
  return [expr {[dict get $record mode] eq "shift" ? $::shift_margin : $::repair_margin}]
}

set endpoints_by_chain [dict create]
dict for {key record} $timed {
  dict lappend endpoints_by_chain [lindex $key 0] $record
}

set chain_rows {}
dict for {root members} $chains {
  set area 0.0
  set stages {}
  set inner 0
  foreach name $members {
    set area [expr {$area + [cell_area [dict get $chain_cells $name]]}]
    lappend stages [dict get $stage_of $name]
    if {[dict exists $inner_cells $name]} {
      incr inner
    }
  }
  set stages [lsort -unique $stages]
  set records {}
  if {[dict exists $endpoints_by_chain $root]} {
    set records [lsort -real -index 0 [lmap record [dict get $endpoints_by_chain $root] {
      list [dict get $record without] $record
    }]]
  }
  set inserted [llength [lsearch -all -inline -glob $members $pattern]]
  if {![llength $records]} {
    set class [expr {$inserted ? "other" : "repair_buffer"}]
    set cause [expr {$inserted ? "unknown" : "buffering"}]
    lappend chain_rows [dict create root $root cells [llength $members] inner $inner area $area \
                          stages $stages class $class mode none need untimed endpoints 0 \
                          start - end - corner - slack "" without "" chain_delay "" \
                          skew "" launch "" check "" cause $cause setups -]
    continue
  }
  set worst [lindex $records 0 1]
  set modes {}
  set served 0
  foreach entry $records {
    lassign $entry without record
    if {$without < [margin_of $record]} {
      lappend modes [dict get $record mode]
      incr served
    }
  }
  if {!$served} {
    set modes [lmap entry $records {dict get [lindex $entry 1] mode}]
  }
  set modes [lsort -unique $modes]
  set mode [expr {[llength $modes] > 1 ? "both" : [lindex $modes 0]}]
  set without [dict get $worst without]
  set need [expr {$without < 0 ? "fails" : ($without < [margin_of $worst] ? "margin" : "spare")}]
  set class [dict get $worst class]
  set cause [cause $class [dict get $worst skew] [dict get $worst check]]
  if {!$inserted} {
    set class repair_buffer
    set cause buffering
  }
  lappend chain_rows [dict create root $root cells [llength $members] inner $inner area $area \
                        stages $stages class $class mode $mode need $need endpoints [llength $records] \
                        start [dict get $worst start] end [dict get $worst end] corner [dict get $worst corner] \
                        slack [dict get $worst slack] without $without chain_delay [dict get $worst chain_delay] \
                        skew [dict get $worst skew] launch [dict get $worst launch] check [dict get $worst check] \
                        cause $cause \
                        setups [join [dict get $worst setups] ,]]
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
proc number {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

set handle [open $out/chains.tsv w]
puts $handle [join {chain cells inner area_um2 stages class mode need endpoints start end corner \
                      slack_ps without_ps chain_ps skew_ps launch_ps check_ps cause setups} \t]
foreach row [lsort -command {apply {{a b} {string compare [dict get $a root] [dict get $b root]}}} $chain_rows] {
  puts $handle [join [list [dict get $row root] [dict get $row cells] [dict get $row inner] \
                        [format %.4f [dict get $row area]] [join [dict get $row stages] ,] \
                        [dict get $row class] [dict get $row mode] [dict get $row need] \
                        [dict get $row endpoints] [dict get $row start] [dict get $row end] \
                        [dict get $row corner] [number [dict get $row slack]] \
                        [number [dict get $row without]] [number [dict get $row chain_delay]] \
                        [number [dict get $row skew]] [number [dict get $row launch]] \
                        [number [dict get $row check]] [dict get $row cause] [dict get $row setups]] \t]
}
close $handle

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return ""
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# The table's own test leaves a class out through HOLD_CLASSES, and the
# totals below must then miss that class's cells
set classes [env_or HOLD_CLASSES $default_classes]
set groups [dict create]
foreach row $chain_rows {
  dict lappend groups [list [dict get $row class] [dict get $row mode]] $row
}

set table [open $out/table.txt w]
puts $table [format "%-14s %-5s %6s %6s %8s %6s %6s %6s %6s %6s %-13s %s" \
               class mode cells chains area_um2 skew50 skewmax launch50 check50 fails cause causes]
set cell_total 0
set chain_total 0
set area_total 0.0
foreach class $classes {
  foreach mode {func shift both none} {
    if {![dict exists $groups [list $class $mode]]} {
      continue
    }
    set rows [dict get $groups [list $class $mode]]
    set cells 0
    set area 0.0
    set skews {}
    set launches {}
    set checks {}
    set fails 0
    set causes [dict create]
    foreach row $rows {
      incr cells [dict get $row cells]
      set area [expr {$area + [dict get $row area]}]
      if {[dict get $row skew] ne ""} {
        lappend skews [dict get $row skew]
        lappend launches [dict get $row launch]
        lappend checks [dict get $row check]
      }
      if {[dict get $row need] eq "fails"} {
        incr fails
      }
      dict incr causes [dict get $row cause]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $causes]
    set worst_skew [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : ""}]
    puts $table [format "%-14s %-5s %6d %6d %8.2f %6s %6s %6s %6s %6d %-13s %s" \
                   $class $mode $cells [llength $rows] $area [number [median $skews]] \
                   [number $worst_skew] [number [median $launches]] [number [median $checks]] \
                   $fails [lindex $ranked 0] $ranked]
    incr cell_total $cells
    incr chain_total [llength $rows]
    set area_total [expr {$area_total + $area}]
  }
}
puts $table [format "%-14s %-5s %6d %6d %8.2f" total "" $cell_total $chain_total $area_total]

set need_counts [dict create fails 0 margin 0 spare 0 untimed 0]
set stage_counts [dict create]
foreach row $chain_rows {
  dict incr need_counts [dict get $row need]
}
dict for {name earlier} $stage_of {
  dict incr stage_counts $earlier
}
puts $table ""
puts $table "chains by slack without them: [dict get $need_counts fails] fail, [dict get $need_counts margin]\
             within the $repair_margin ps margin ($shift_margin ps in shift), [dict get $need_counts spare] spare,\
             [dict get $need_counts untimed] untimed"
puts $table "cells by stage: $stage_counts"
if {$shift_margin != $repair_margin} {
  puts $table "chains of shift paths alone are judged against the $shift_margin ps shift margin"
}
puts $table "cells named $pattern: [dict size $hold_cells], buffers inside chains: [dict size $inner_cells]"
set spare_ends 0
dict for {key record} $timed {
  if {[dict exists $spares [regsub {/[^/]+$} [string map {\\ {}} [lindex $key 1]] {}]]} {
    incr spare_ends
  }
}
puts $table "spare cells: [dict size $spares] by the name rule spare_NN_KIND, $spare_flops of them flops,\
             outside the hold chains; $spares_in_chains in chains, $spare_ends chain endpoints at them"
close $table

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
# The classes must hold every cell once, and the named cells must match the
# count in the stage summary.
set result PASS
set problems {}
if {$cell_total != [dict size $chain_cells]} {
  lappend problems "classes hold $cell_total cells, the chains [dict size $chain_cells]"
}
if {$chain_total != [dict size $chains]} {
  lappend problems "classes hold $chain_total chains of [dict size $chains]"
}
if {![file exists $summary]} {
  lappend problems "no stage summary at $summary"
} else {
  set handle [open $summary]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$summary_label\\s+(\[0-9\]+)" $text -> summary_count]} {
    lappend problems "no $summary_label count in $summary"
  } elseif {$summary_count != [dict size $hold_cells]} {
    lappend problems "$pattern matches [dict size $hold_cells] cells, the stage summary counts $summary_count"
  }
}
if {$spares_in_chains || $spare_ends} {
  lappend problems "spare cells stand in hold chains ($spares_in_chains) or end them ($spare_ends)"
}
# Delay cells that setup or design repair placed may serve no hold check
set untimed 0
foreach row $chain_rows {
  if {[dict get $row need] eq "untimed" && [dict get $row class] ne "repair_buffer"} {
    incr untimed
  }
}
if {$untimed} {
  lappend problems "$untimed chains reach no timed endpoint"
}
if {[llength $problems]} {
  set result FAIL
}

set handle [open $out/table.txt a]
puts $handle ""
foreach problem $problems {
  puts $handle "problem $problem"
}
puts $handle "result $result"
close $handle

set handle [open $out/table.txt]
puts [read $handle]
close $handle
if {$result ne "PASS"} {
  error "hold cell classes: [join $problems {; }]"
}
