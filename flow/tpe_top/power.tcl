# ============================================================================
# power.tcl : well taps, supply mesh and bump feed points
# ============================================================================
source flow/common/session.tcl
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
# VDD bumps sit on a 40 um lattice and VSS bumps on the same lattice moved
# half a pitch both ways, each on an M9 strap of its own net. They are
# written as sign-off's power sources.
set m9 [$tech findLayer M9]
set columns [dict create $power_net {} $ground_net {}]
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        dict lappend columns $net_name [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}

set die_height [expr {[$die dy] / double($dbu)}]
set bump_y0    [expr {fmod($die_height, $bump_pitch) / 2.0}]
set sources    [dict create]
foreach net_name [list $power_net $ground_net] shift [list 0.0 [expr {$bump_pitch / 2.0}]] {
  set points {}
  foreach column [lsort -integer -unique [dict get $columns $net_name]] {
    for {set y [expr {$bump_y0 + $shift}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} [expr {$column / double($dbu)}] $y]
    }
  }
  if {[llength $points] == 0} {
    error "no M9 strap of $net_name for its bumps"
  }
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

save_stage power
