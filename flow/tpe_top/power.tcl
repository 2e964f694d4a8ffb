# ============================================================================
# power.tcl : well taps, supply mesh and bump feed points
# ============================================================================
source flow/common/session.tcl
source flow/common/spares.tcl
source flow/tpe_top/config.tcl
set_thread_count $thread_count

open_stage floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Spine and mesh
# ----------------------------------------------------------------------------
# The spine repeats the slice's own grid up to M6. M7 crosses the slices and
# lands on their M6 straps, and M8 and M9 form the mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
  -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_strap_pitch \
  -offset [expr {$m8_strap_pitch / 4.0}]

# M9 straps stand under the bump columns, which are centred on the die
set die       [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set bump_x0   [expr {fmod($die_width, $bump_pitch) / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_strap_pitch \
  -offset $bump_x0 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# Slice pins
# ----------------------------------------------------------------------------
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master \
  -halo $slice_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Each bump stands over a crossing of an M9 strap and an M8 strap of its own
# net, where the via array between them takes its current straight down.
# Each rail's bumps form a 40 um lattice: every M9 strap of the net, and
# every second M8 strap of the net from the lowest, so that the lowest row
# of each rail lies next to the south edge. Since pdngen alternates the
# nets' straps, the two lattices stand 20 um apart east to west and 10 um
# apart north to south. The crossings are sign-off's power sources.
# The centre lines of a net's straps on one layer, in um, and the span
# along them that every strap covers
proc strap_centres {net_name layer_name direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set centres {}
  set starts  {}
  set ends    {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      if {$direction eq "vertical" && [$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend starts [$box yMin]
        lappend ends [$box yMax]
      } elseif {$direction eq "horizontal" && [$box getDX] > [$box getDY]} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend starts [$box xMin]
        lappend ends [$box xMax]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] < 2} {
    error "fewer than two $direction $layer_name straps of $net_name"
  }
  return [list [lmap centre $centres {expr {$centre / double($dbu)}}] \
               [expr {[tcl::mathfunc::max {*}$starts] / double($dbu)}] \
               [expr {[tcl::mathfunc::min {*}$ends] / double($dbu)}]]
}

# Every STEP-th of the sorted centres, which must then stand PITCH apart
proc lattice_lines {centres pitch what} {
  set step [expr {round($pitch / ([lindex $centres 1] - [lindex $centres 0]))}]
  set lines {}
  for {set index 0} {$index < [llength $centres]} {incr index $step} {
    lappend lines [lindex $centres $index]
  }
  foreach low [lrange $lines 0 end-1] high [lrange $lines 1 end] {
    if {abs($high - $low - $pitch) > 0.01} {
      error "$what stand [format %.3f [expr {$high - $low}]] um apart, not $pitch"
    }
  }
  return $lines
}

set sources [dict create]
foreach net_name [list $power_net $ground_net] {
  # Only the M8 straps that lie under the whole length of the M9 straps
  lassign [strap_centres $net_name M9 vertical] m9_centres m9_low m9_high
  lassign [strap_centres $net_name M8 horizontal] m8_centres
  set half [expr {$mesh_width / 2.0}]
  set crossed [lmap y $m8_centres {
    expr {$y - $half >= $m9_low && $y + $half <= $m9_high ? $y : [continue]}
  }]
  set columns [lattice_lines $m9_centres $bump_pitch "$net_name M9 straps"]
  set rows    [lattice_lines $crossed $bump_pitch "$net_name M8 rows"]
  set points {}
  foreach x $columns {
    foreach y $rows {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts [format "bumps %-4s columns %s rows %s" $net_name \
          [join [lmap x $columns {format %.3f $x}] ,] [join [lmap y $rows {format %.3f $y}] ,]]
  dict set sources $net_name $points
}

file mkdir [file join $build_dir power]
set feed [open [file join $build_dir power bumps.toml] w]
puts $feed "\[power\]"
dict for {net_name points} $sources {
  puts $feed "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts [format "bumps %-4s %3d" $net_name [llength $points]]
}
close $feed

check_kept_cells $block $revision_cells
save_stage power
