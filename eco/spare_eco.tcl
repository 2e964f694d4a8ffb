# ============================================================================
# spare_eco.tcl : level set-up and pin edits of a spare-cell ECO
# ============================================================================
# The plan's script calls spare_eco_net and spare_eco_connect. No cell is
# created, removed, resized or moved here. Every net whose pins change is
# kept in ::spare_eco_touched, and keeps its wires, so that the router only
# adds or trims branches.

set ::spare_eco_touched [dict create]
set ::spare_eco_new_nets {}

# ----------------------------------------------------------------------------
# Level set-up
# ----------------------------------------------------------------------------
# Opens the start's final database, or a DEF in its place, with both
# corners and the level's functional constraints. The top takes the slice
# views of SLICE_VIEWS.
proc spare_eco_open {level start_dir {def_file ""}} {
  uplevel #0 [list set eco_level $level]
  uplevel #0 [list set eco_start_dir $start_dir]
  uplevel #0 [list set eco_def_file $def_file]
  uplevel #0 {
    source flow/common/session.tcl
    source flow/common/route.tcl
    source flow/$eco_level/config.tcl
    if {$eco_level eq "tpe_slice"} {
      source flow/tpe_slice/corners.tcl
    } else {
      source flow/tpe_top/stages.tcl
    }
    set_thread_count $thread_count

    set build_dir $eco_start_dir
    if {$eco_def_file eq "" && $eco_level eq "tpe_slice"} {
      open_stage_corners final
    } elseif {$eco_def_file eq ""} {
      open_corners final
    } else {
      define_corners {*}$timing_corners
      read_lef $tech_lef
      foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
      }
      foreach corner $timing_corners {
        if {$eco_level eq "tpe_slice"} {
          set libs [concat [string map [list _SS_ _${corner}_] $cell_libs] $macro_libs]
        } else {
          set libs [corner_libs $corner]
        }
        foreach lib $libs {
          read_liberty -corner $corner $lib
        }
      }
      read_def $eco_def_file
    }
    if {$eco_level eq "tpe_slice"} {
      set ::clock_tree_built 1
      read_sdc $sdc_file
    } else {
      read_built_constraints
    }
    source $platform_dir/setRC.tcl
    puts "ECO start: [expr {$eco_def_file eq "" ? [stage_file final odb] : $eco_def_file}]"
  }
}

# ----------------------------------------------------------------------------
# Pin edits
# ----------------------------------------------------------------------------
proc spare_eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc spare_eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists"
  }
  odb::dbNet_create [ord::get_db_block] $name
  lappend ::spare_eco_new_nets $name
  dict set ::spare_eco_touched $name 1
}

proc spare_eco_connect {inst_name pin net_name} {
  set iterm [[spare_eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "ECO: no pin $inst_name/$pin"
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: no net $net_name"
  }
  # Spares and their tie nets are do-not-touch: the edit lifts that for
  # itself alone
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    dict set ::spare_eco_touched [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  dict set ::spare_eco_touched $net_name 1
}

proc spare_eco_touched_nets {} {
  return [lsort [dict keys $::spare_eco_touched]]
}

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------
# Worst setup slack (SS) and hold slack (FF) of the paths through a net's
# driver pin, in ps
proc spare_eco_net_slacks {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: no net $net_name"
  }
  set driver [spare_eco_driver_pin $net]
  if {$driver eq ""} {
    error "ECO: net $net_name has no driver"
  }
  return [spare_eco_pin_slacks $driver]
}

proc spare_eco_pin_slacks {pin} {
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  return [list [spare_eco_ps $setup] [spare_eco_ps $hold]]
}

# Slack in ps, or a figure far above any slack for a pin that no path times
proc spare_eco_ps {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e10} {
    return 99999.0
  }
  return [format %.1f [expr {$value * 1.0}]]
}

# The timer's pin of a flat name, with the brackets of bus bits escaped
proc spare_eco_pin {name} {
  return [get_pins [string map {[ \[ ] \]} $name]]
}

proc spare_eco_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [spare_eco_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [get_ports [$bterm getName]]
    }
  }
  return ""
}

proc spare_eco_driver_place {net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return {0 0}
}
