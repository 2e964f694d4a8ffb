# ============================================================================
# hold.tcl : hold repair on the extracted routes and incremental route
# ============================================================================
source flow/common/session.tcl
source flow/common/route.tcl
source flow/common/spares.tcl
source flow/tpe_top/config.tcl
source flow/tpe_top/stages.tcl
set_thread_count $thread_count

open_corners route

read_built_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set out   [file join $build_dir hold]
file mkdir $out

proc report_slacks {label} {
  foreach corner $::timing_corners {
    puts [format "%s %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $out/routed.spef
read_spef $out/routed.spef
report_slacks "routed"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/hold_paths_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that stand already are locked while the new ones are legalized, so
# that no wire but those of the nets that the repair cut or made moves.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew on the extracted routes
# ----------------------------------------------------------------------------
# A design repair here would also buffer some 1,800 nets over the slices for
# edge rates that no limit asks for, and it leaves the nets of ports under
# case analysis, such as scan_en's tree, alone. With the mode inputs free,
# each driver of a net that breaks a slew limit in either mode takes the
# next larger drive of its own kind instead, until none is left.
proc larger_master {master} {
  if {![regexp {^(.*x)([0-9p]+)(f?)(_ASAP7_75t_.*)$} [$master getName] -> stem drive suffix tail]} {
    return ""
  }
  set size [string map {p .} $drive]
  set best ""
  set best_size 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem](\[0-9p\]+)f?$tail\$" [$other getName] -> other_drive]} {
        set other_size [string map {p .} $other_drive]
        if {$other_size > $size && $other_size < $best_size && ![string match *xp* [$other getName]]} {
          set best $other
          set best_size $other_size
        }
      }
    }
  }
  return $best
}

set shift_sdc_file [env_or TOP_SHIFT_SDC constraints/tpe_top_1ghz.shift.sdc]

proc slew_drivers {} {
  set drivers [dict create]
  foreach sdc [list $::sdc_file $::shift_sdc_file] {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports {scan_en test_mode}]
    foreach corner $::timing_corners {
      set report [file join $::out slew_violators.rpt]
      report_check_types -max_slew -violators -corner $corner -no_line_splits > $report
      set channel [open $report]
      foreach line [split [read $channel] "\n"] {
        if {![string match *VIOLATED* $line]} {
          continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {![llength $pin]} {
          set pin [get_ports -quiet [lindex $line 0]]
        }
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
          }
        }
      }
      close $channel
    }
  }
  read_built_constraints
  return [dict keys $drivers]
}

set slew_resized 0
for {set round 1} {$round <= 6} {incr round} {
  set names [slew_drivers]
  puts "slew round $round: [llength $names] drivers of nets over a slew limit"
  if {![llength $names]} {
    break
  }
  foreach name $names {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || $inst eq "" || [string match spare_* $name] || [string match *u_revision* $name]} {
      continue
    }
    set larger [larger_master [$inst getMaster]]
    if {$larger eq ""} {
      puts "slew: no larger drive for $name ([[$inst getMaster] getName])"
      continue
    }
    # Port buffers are do-not-touch against the other repairs, and keep it
    puts "slew: $name from [[$inst getMaster] getName] to [$larger getName]"
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $larger
    $inst setDoNotTouch $kept
    incr slew_resized
  }
  # Only masters changed, so every net keeps its extracted wire. An estimate
  # from the global route here would hand the hold repair below the global
  # route's parasitics in place of the extracted ones.
  read_spef $out/routed.spef
}

# Hold after the slew repair, so that its larger drivers are timed
lassign [repair_hold] functional_cells shift_cells

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] master status
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
  }
}
check_placement -verbose

# The nets of every new or resized cell lose their wires and are routed again
set touched [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "hold repair: [llength $added] cells added, [llength $resized] resized, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repair did not touch. That net then loses its wire too, and the
# route starts again.
for {set call 1} {$call <= $route_calls_most} {incr call} {
  if {[catch {detailed_route -output_drc $out/route_drc.rpt -or_seed $route_seed -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set cleared 0
    foreach word [regexp -all -inline {\S+/\S+} $message] {
      set iterm [$block findITerm [string trim $word "',."]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "detailed route call $call stopped on DRT-1231: $cleared nets lose their wires"
    if {!$cleared} {
      error $message
    }
    continue
  }
  set violations [route_violations $out/route_drc.rpt]
  puts "detailed route call $call: $violations violations"
  if {$violations == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Timing on the new routes
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $out/repaired.spef
read_spef $out/repaired.spef
report_slacks "repaired"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/hold_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/setup_paths.rpt

set summary [open $out/summary.txt w]
foreach corner $timing_corners {
  puts $summary [format "%-30s %10.1f ps" "worst setup slack $corner" [sta::worst_slack -max -corner $corner]]
  puts $summary [format "%-30s %10.1f ps" "worst hold slack $corner" [sta::worst_slack -min -corner $corner]]
}
puts $summary [format "%-30s %10d" "functional hold cells" $functional_cells]
puts $summary [format "%-30s %10d" "shift hold cells" $shift_cells]
puts $summary [format "%-30s %10d" "cells resized for slew" $slew_resized]
puts $summary [format "%-30s %10d" "cells resized" [llength $resized]]
puts $summary [format "%-30s %10d" "nets routed again" [dict size $touched]]
puts $summary [format "%-30s %10d" "router violations" [route_violations $out/route_drc.rpt]]
close $summary

check_kept_cells $block [concat $revision_cells $spare_cells_kept]
save_stage hold
