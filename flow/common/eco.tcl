# ============================================================================
# eco.tcl : netlist edits and filler-gap placement of a functional ECO
# ============================================================================
# The patch script of scripts/eco_patch.py calls eco_net, eco_cell,
# eco_connect and eco_remove. Every net whose pins change is collected in
# ::eco_touched and routed again. Only a net whose pin moves to another
# net (in ::eco_cut) loses its wire. A net that gains a pin, or loses a
# removed cell's pin, keeps its wire and the router mends it, so that the
# router has no cause to move the wires of other nets.

set ::eco_new_cells {}
set ::eco_new_nets  {}
set ::eco_removed   {}
set ::eco_touched   [dict create]
set ::eco_cut       [dict create]

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists"
  }
  odb::dbNet_create [ord::get_db_block] $name
  lappend ::eco_new_nets $name
  dict set ::eco_touched $name 1
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "ECO: no master $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend ::eco_new_cells $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "ECO: no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    dict set ::eco_touched [$old getName] 1
    dict set ::eco_cut [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net_name]
  dict set ::eco_touched $net_name 1
}

proc eco_remove {inst_name} {
  set inst [eco_find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
      dict set ::eco_touched [$net getName] 1
    }
  }
  lappend ::eco_removed [list $inst_name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Placement in filler gaps
# ----------------------------------------------------------------------------
# Each new cell takes a run of abutting fillers in a row, the run nearest
# to the mean of the cells that it connects to. Only those fillers go, and
# the rest of the run is filled again at the end of the stage. Every other
# cell keeps its place.
proc eco_anchor {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} {
        continue
      }
      set box [$peer getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc eco_filler_rows {filler_masters} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $filler_masters} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] [$inst getName] [$inst getOrient]]
  }
  dict for {y fillers} $rows {
    dict set rows $y [lsort -integer -index 0 $fillers]
  }
  return $rows
}

proc eco_place_new_cells {filler_masters} {
  set rows [eco_filler_rows $filler_masters]
  set displaced {}
  foreach name $::eco_new_cells {
    set inst  [eco_find_inst $name]
    set width [[$inst getMaster] getWidth]
    lassign [eco_anchor $inst] target_x target_y

    set best {}
    set best_cost inf
    dict for {y fillers} $rows {
      if {abs($y - $target_y) > 40000} {
        continue
      }
      set count [llength $fillers]
      for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $fillers $first] start
        set end $start
        set last $first
        while {$last < $count} {
          lassign [lindex $fillers $last] x filler_width
          if {$x != $end} {
            break
          }
          set end [expr {$x + $filler_width}]
          if {$end - $start >= $width} {
            break
          }
          incr last
        }
        if {$end - $start < $width} {
          continue
        }
        set cost [expr {abs($start + $width / 2.0 - $target_x) + abs($y - $target_y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $y $first $last]
        }
      }
    }
    if {$best eq {}} {
      error "ECO: no filler run for $name"
    }

    lassign $best y first last
    set fillers [dict get $rows $y]
    lassign [lindex $fillers $first] x _ _ orient
    foreach filler [lrange $fillers $first $last] {
      set filler_name [lindex $filler 2]
      lappend displaced $filler_name
      odb::dbInst_destroy [eco_find_inst $filler_name]
    }
    dict set rows $y [lreplace $fillers $first $last]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO: %s (%s) at %.3f %.3f %s, %.1f um from its anchor, in place of %d fillers" \
      $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient \
      [expr {$best_cost / 1000.0}] [expr {$last - $first + 1}]]
  }
  return $displaced
}

# Drops the wires of every cut net that still exists, and lists the
# touched nets that the router takes up again
proc eco_unroute_touched {} {
  set unrouted {}
  foreach name [lsort [dict keys $::eco_touched]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne "" && [dict exists $::eco_cut $name]} {
      odb::dbWire_destroy $wire
    }
    lappend unrouted $name
  }
  return $unrouted
}

# ----------------------------------------------------------------------------
# Stage steps, the same at both levels
# ----------------------------------------------------------------------------
# Applies the patch script, places the new cells and routes the touched
# nets incrementally, with every other wire loaded as it is, and with the
# level's own detailed_route options in ::eco_route_options. The lists of
# displaced fillers and routed nets go to OUT.
proc eco_apply {patch_file out} {
  global_route -start_incremental
  source $patch_file

  set displaced [eco_place_new_cells $::filler_cells]
  set handle [open [file join $out displaced_fillers.txt] w]
  puts $handle [join $displaced \n]
  close $handle
  global_connect
  check_placement -verbose

  set unrouted [eco_unroute_touched]
  set handle [open [file join $out touched_nets.txt] w]
  puts $handle [join $unrouted \n]
  close $handle
  puts "ECO: [llength $::eco_new_cells] cells added, [llength $::eco_removed] removed,\
    [llength $displaced] fillers displaced, [llength $unrouted] nets to route"

  global_route -end_incremental
  detailed_route -output_drc [file join $out route_drc.rpt] {*}$::eco_route_options -verbose 1
  return [list [llength $displaced] [llength $unrouted]]
}

# Fills the gaps that removed cells and filler runs left, under names of
# the release's own, and saves the stage with the list of removed cells
proc eco_fill_and_save {out} {
  filler_placement -prefix ECO1_FILLER_ $::filler_cells
  global_connect
  check_placement -verbose
  set antenna_violations [check_antennas -report_file [file join $out antenna.rpt]]
  set route_violations [route_violations [file join $out route_drc.rpt]]

  save_stage final
  set handle [open [file join $out removed_cells.txt] w]
  foreach entry $::eco_removed {
    puts $handle [join $entry " "]
  }
  close $handle
  return [list $antenna_violations $route_violations]
}
