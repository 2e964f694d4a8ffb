# ============================================================================
# floorplan.tcl : outline, macro band, pins and tracks
# ============================================================================
source flow/common/session.tcl
source flow/tpe_slice/config.tcl
set_thread_count $thread_count

read_kit
read_verilog $netlist_file
link_design $design_name

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_width  [expr {$width_steps * round($width_step * $dbu) / double($dbu)}]
set die_height [expr {$row_count * round($row_height * $dbu) / double($dbu)}]
set core_y0    [expr {$core_margin_rows * round($row_height * $dbu) / double($dbu)}]
set core       [list 0 $core_y0 $die_width [expr {$die_height - $core_y0}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, %d rows" $die_width $die_height $row_count]

# ----------------------------------------------------------------------------
# Macro roles
# ----------------------------------------------------------------------------
set roles [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  set name [$inst getName]
  if {$master eq $store_master} {
    set role store
  } elseif {[regexp -nocase $bank_pattern $name -> index]} {
    set role bank$index
  } elseif {[regexp -nocase $counter_pattern $name]} {
    set role counter
  } elseif {[regexp -nocase $state_pattern $name]} {
    set role state
  } else {
    error "macro $name ($master) matches no role pattern"
  }
  if {[dict exists $roles $role]} {
    error "macros [[dict get $roles $role] getName] and $name both read as $role"
  }
  dict set roles $role $inst
}

set wanted [list store {*}[join $band_rows]]
foreach role $wanted {
  if {![dict exists $roles $role]} {
    error "no macro found for $role among [dict keys $roles]"
  }
}
if {[dict size $roles] != [llength $wanted]} {
  error "found macros [dict keys $roles], expected exactly $wanted"
}

# ----------------------------------------------------------------------------
# Macro band
# ----------------------------------------------------------------------------
# The band lies against the west edge with the store at the south end. Every
# macro is mirrored so that its pin edge, the master's left edge, faces the
# spine on the east. Vertical gaps equal two halos, so no row survives there.
proc snap_up {value} {
  set step [expr {round($::macro_grid * $::dbu)}]
  set units [expr {round($value * $::dbu)}]
  return [expr {(($units + $step - 1) / $step) * $step / double($::dbu)}]
}

proc master_size {role} {
  set master [[dict get $::roles $role] getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] \
               [expr {[$master getHeight] / double($::dbu)}]]
}

set store_y [snap_up $core_y0]
set placements [list store 0.0 $store_y]
set row_bottom [snap_up [expr {$store_y + [lindex [master_size store] 1] + 2 * $macro_halo}]]

foreach row $band_rows {
  lassign $row outer inner
  set inner_x [snap_up [expr {[lindex [master_size $outer] 0] + $column_channel}]]
  lappend placements $outer 0.0 $row_bottom $inner $inner_x $row_bottom
  set macro_height [expr {max([lindex [master_size $outer] 1], [lindex [master_size $inner] 1])}]
  set row_top [expr {$row_bottom + $macro_height}]
  set row_bottom [snap_up [expr {$row_top + 2 * $macro_halo}]]
}

if {$row_top > $die_height - $core_y0} {
  error [format "macro band ends at %.3f um, above the core" $row_top]
}

set halo [expr {round($macro_halo * $dbu)}]
foreach {role x y} $placements {
  set inst [dict get $roles $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient
  $inst setPlacementStatus $macro_status
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "macro %-8s %-48s %s at %.3f %.3f" $role [$inst getName] [$inst getOrient] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Pin slots
# ----------------------------------------------------------------------------
# Pins go on every pin_tracks-th M6 track that keeps clear of the M6 supply
# straps, which are centred on their offset from the core's south edge and
# run to the pin edge. The grid builder cuts a strap short of a pin that
# comes within about the wide-metal spacing plus a pin width, so each pin
# centre keeps that spacing plus a full track pitch from the strap's edge.
# The slots also keep the group gap from both corners.
set layer        [$tech findLayer $pin_layer]
set track_grid   [$block findTrackGrid $layer]
set strap_units  [expr {round($m6_strap_width * $dbu)}]
set clearance    [expr {[$layer getSpacing $strap_units 0] / double($dbu)}]
set strap_step   [expr {$m6_strap_pitch / 2.0}]
set strap_reach  [expr {$m6_strap_width / 2.0 + $clearance + [$layer getPitch] / double($dbu)}]

set slots {}
set count 0
foreach track [$track_grid getGridY] {
  set y [expr {$track / double($dbu)}]
  set offset [expr {fmod(fmod($y - $core_y0 - $m6_strap_offset, $strap_step) + $strap_step, $strap_step)}]
  if {min($offset, $strap_step - $offset) < $strap_reach} {
    continue
  }
  if {$y < $pin_group_gap || $y > $die_height - $pin_group_gap} {
    continue
  }
  if {$count % $pin_tracks == 0} {
    lappend slots $y
  }
  incr count
}

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
# A bus takes its bits in ascending order. The clock takes the free slot
# nearest mid height, and every port must fall in exactly one group.
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    set prefix "$pattern\["
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern} {
        lappend bits [list -1 $name]
      } elseif {[string first $prefix $name] == 0 && [string index $name end] eq "\]"} {
        lappend bits [list [string range $name [string length $prefix] end-1] $name]
      }
    }
    if {[llength $bits] == 0} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

set middle_y [expr {$die_height / 2.0}]
set middle_index 0
for {set index 0} {$index < [llength $slots]} {incr index} {
  if {abs([lindex $slots $index] - $middle_y) < abs([lindex $slots $middle_index] - $middle_y)} {
    set middle_index $index
  }
}
set gap_slots [expr {int(ceil($pin_group_gap / ($pin_tracks * [$layer getPitch] / double($dbu))))}]
set pin_width  [expr {[$layer getWidth] / double($dbu)}]
set pin_x      [expr {$die_width - $pin_length / 2.0}]
set next [dict create south 0 middle $middle_index north [expr {[llength $slots] - 1}]]
set taken [dict create]
set placed [dict create]

foreach group $pin_groups {
  lassign $group anchor label patterns
  set index [dict get $next $anchor]
  set step [expr {$anchor eq "north" ? -1 : 1}]
  set ports [group_ports $patterns]
  set first_y [lindex $slots $index]
  foreach port $ports {
    if {$index < 0 || $index >= [llength $slots]} {
      error "pin group $label runs off the edge"
    }
    if {[dict exists $taken $index]} {
      error "pin group $label runs into [dict get $taken $index]"
    }
    if {[dict exists $placed $port]} {
      error "port $port is in groups [dict get $placed $port] and $label"
    }
    dict set taken $index $label
    dict set placed $port $label
    place_pin -pin_name $port -layer $pin_layer -pin_size [list $pin_length $pin_width] \
      -location [list $pin_x [lindex $slots $index]]
    incr index $step
  }
  puts [format "pins %-6s %4d from %.3f to %.3f um" $label [llength $ports] \
          $first_y [lindex $slots [expr {$index - $step}]]]
  dict set next $anchor [expr {$index + $step * $gap_slots}]
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set missing {}
foreach port $signal_ports {
  if {![dict exists $placed $port]} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  error "ports in no pin group: $missing"
}

save_stage floorplan
