# ============================================================================
# floorplan.tcl : outline, slices, spine rows, pins and regions
# ============================================================================
source flow/common/session.tcl
source flow/common/spares.tcl
source flow/tpe_top/config.tcl
set_thread_count $thread_count

read_kit
read_verilog $netlist_file
link_design $design_name
keep_cells [ord::get_db_block] {*u_revision*}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc units {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {units} {
  return [expr {$units / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Every size follows from the slice's abstract, so a new slice outline
# carries through to the top.
set master [[ord::get_db] findMaster $slice_master]
if {$master eq "NULL"} {
  error "no abstract of $slice_master among the LEF files"
}
set slice_width  [$master getWidth]
set slice_height [$master getHeight]
set step_x       [units $origin_step_x]
set step_y       [units $origin_step_y]
if {$slice_width % $step_x != 0} {
  error [format "slice width %.3f um is no multiple of %.3f um" [microns $slice_width] $origin_step_x]
}
if {$slice_height % [units $row_height] != 0} {
  error [format "slice height %.3f um is no whole number of rows" [microns $slice_height]]
}

set spine_width [expr {$spine_steps * $step_x}]
set far_y       [expr {(($slice_height + [units $channel_min] + $step_y - 1) / $step_y) * $step_y}]
set channel     [expr {$far_y - $slice_height}]
if {$channel > [units $channel_max]} {
  error [format "channel of %.3f um is wider than %.3f um" [microns $channel] $channel_max]
}
set east_x      [expr {$slice_width + $spine_width}]
set die_width   [expr {2 * $slice_width + $spine_width}]
set die_height  [expr {$far_y + $slice_height}]

set outline [list 0 0 [microns $die_width] [microns $die_height]]
initialize_floorplan -die_area $outline -core_area $outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, spine %.3f um, channel %.3f um" \
        [microns $die_width] [microns $die_height] [microns $spine_width] [microns $channel]]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {![regexp $slice_pattern [$inst getName] -> index] || ![dict exists $slice_places $index]} {
    error "slice [$inst getName] has no place"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != [dict size $slice_places]} {
  error "found [dict size $slices] slices, expected [dict size $slice_places]"
}

set halo [units $slice_halo]
dict for {index place} $slice_places {
  lassign $place column pair orient
  set inst [dict get $slices $index]
  set x [expr {$column eq "west" ? 0 : $east_x}]
  set y [expr {$pair eq "near" ? 0 : $far_y}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus $slice_status
  odb::dbBox_create $inst $halo $halo $halo $halo

  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
    error "[$inst getName] landed at [$box xMin] [$box yMin] [$inst getOrient]"
  }
  puts [format "slice %-9s %-3s at %8.3f %8.3f" [$inst getName] $orient [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Spine rows
# ----------------------------------------------------------------------------
# Rows are kept in the spine alone, a halo clear of the slices and from the
# row floor up. The channels between the pairs carry wires only, and
# blockages keep the placer's spreading out of them.
set row_left  [expr {$slice_width + $halo}]
set row_right [expr {$east_x - $halo}]
set row_floor_y [units $row_floor]
foreach row [$block getRows] {
  set site   [$row getSite]
  set width  [$site getWidth]
  set origin [$row getOrigin]
  set name   [$row getName]
  set orient [$row getOrient]
  if {[lindex $origin 1] < $row_floor_y} {
    odb::dbRow_destroy $row
    continue
  }
  set first  [expr {(($row_left + $width - 1) / $width) * $width}]
  set sites  [expr {($row_right - $first) / $width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $first [lindex $origin 1] $orient HORIZONTAL $sites $width
}

foreach left [list 0 $row_right] right [list $row_left $die_width] {
  odb::dbBlockage_create $block $left $slice_height $right $far_y
}

# ----------------------------------------------------------------------------
# Port lookup
# ----------------------------------------------------------------------------
# A bus takes its bits in ascending order
proc port_bits {name} {
  set bits {}
  set prefix "$name\["
  foreach bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list -1 $port]
    } elseif {[string first $prefix $port] == 0 && [string index $port end] eq "\]"} {
      lappend bits [list [string range $port [string length $prefix] end-1] $port]
    }
  }
  if {[llength $bits] == 0} {
    error "no port matches $name"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend names [lindex $entry 1]
  }
  return $names
}

proc nearest_track {layer_name position} {
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}

set placed [dict create]
proc put_pin {port layer_name x y edge} {
  if {[dict exists $::placed $port]} {
    error "port $port is placed twice"
  }
  set layer [$::tech findLayer $layer_name]
  set width [microns [$layer getWidth]]
  if {$edge in {south north}} {
    set size [list $width $::pin_length]
  } else {
    set size [list $::pin_length $width]
  }
  place_pin -pin_name $port -layer $layer_name -location [list [microns $x] [microns $y]] \
    -pin_size $size
  dict set ::placed $port [list $layer_name $x $y]
}

# ----------------------------------------------------------------------------
# South pin field
# ----------------------------------------------------------------------------
# The NIC pipeline's order: byte groups from west to east, each group taking
# one byte of every interface that is that wide, with an interface's valid
# and ready ahead of its byte 0.
set order {}
for {set group 0} {$group < 32} {incr group} {
  foreach interface $south_order {
    set bits [port_bits ${interface}_data]
    set low [expr {$group * $south_group_bits}]
    if {$low >= [llength $bits]} {
      continue
    }
    if {$group == 0} {
      lappend order ${interface}_valid ${interface}_ready
    }
    lappend order {*}[lrange $bits $low [expr {$low + $south_group_bits - 1}]]
  }
}

# Each pair of pins takes two tracks of the upper layer, one pin on each
# layer. The field is split at the spine's centre line for clk and rst_n.
lassign $south_layers lower_layer upper_layer
set upper_pitch [[$tech findLayer $upper_layer] getPitch]
set pair_pitch  [expr {2 * $upper_pitch}]
set half        [expr {[llength $order] / 2}]
set pairs       [expr {([llength $order] + 1) / 2}]
set centre_x    [expr {$slice_width + $spine_width / 2}]
set field_width [expr {$pairs * $pair_pitch + [units $centre_gap]}]
if {$field_width > $spine_width - 2 * $halo} {
  error [format "south field of %.3f um does not fit the spine" [microns $field_width]]
}

set pin_y [expr {[units $pin_length] / 2}]
set field_left [expr {$centre_x - $field_width / 2}]
for {set index 0} {$index < [llength $order]} {incr index} {
  set pair [expr {$index / 2}]
  set x [expr {$field_left + $pair * $pair_pitch}]
  if {$index >= $half} {
    set x [expr {$x + [units $centre_gap]}]
  }
  if {$index % 2 == 0} {
    put_pin [lindex $order $index] $upper_layer [nearest_track $upper_layer $x] $pin_y south
  } else {
    set x [expr {$x + $upper_pitch}]
    put_pin [lindex $order $index] $lower_layer [nearest_track $lower_layer $x] $pin_y south
  }
}

set x [nearest_track $upper_layer $centre_x]
foreach port $centre_ports {
  put_pin $port $upper_layer $x $pin_y south
  incr x $pair_pitch
}
puts [format "pins south %d from %.3f to %.3f um, clk at %.3f um" [llength $order] \
        [microns $field_left] [microns [expr {$field_left + $field_width}]] \
        [microns [lindex [dict get $placed clk] 1]]]

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------
# Pins spread evenly over the mouth and alternate between the two layers.
proc place_mouth {ports edge} {
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  set bottom [expr {$::slice_height + [units $::mouth_margin]}]
  set top    [expr {$::far_y - [units $::mouth_margin]}]
  set step   [expr {($top - $bottom) / double([llength $names])}]
  set x [expr {$edge eq "west" ? [units $::pin_length] / 2 : $::die_width - [units $::pin_length] / 2}]
  set index 0
  foreach port $names {
    set layer_name [lindex $::mouth_layers [expr {$index % 2}]]
    set y [nearest_track $layer_name [expr {round($bottom + ($index + 0.5) * $step)}]]
    put_pin $port $layer_name $x $y $edge
    incr index
  }
  puts [format "pins %-5s %d from %.3f to %.3f um" $edge [llength $names] \
          [microns $bottom] [microns $top]]
}

place_mouth $east_ports east
place_mouth $west_ports west

# Every pin of a layer on its own track, and every signal port placed
set used [dict create]
dict for {port where} $placed {
  if {[dict exists $used $where]} {
    error "ports $port and [dict get $used $where] share a track"
  }
  dict set used $where $port
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports with no pin: $missing"
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# The south registers sit at their pins, and the mid stations, merge,
# configuration and bridge at the channel's height. The regions are
# inclusive, so repair buffers and other cells may still enter them.
set channel_centre [expr {$slice_height + $channel / 2}]
set regions [list \
  foot $foot_prefixes 0 [units $foot_depth] \
  mid  $mid_prefixes [expr {$channel_centre - [units $mid_reach]}] \
                     [expr {$channel_centre + [units $mid_reach]}]]

foreach {name prefixes bottom top} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $row_left $bottom $row_right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    # The database escapes the brackets of generate blocks: g_egress\[0\]
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first "$prefix." $inst_name] == 0 || [string first "$prefix\[" $inst_name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name matches no instance"
  }
  puts [format "region %-4s %5d cells from %.3f to %.3f um" $name $members \
          [microns $bottom] [microns $top]]
}

check_kept_cells $block $revision_cells
save_stage floorplan
