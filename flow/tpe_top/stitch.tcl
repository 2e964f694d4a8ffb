# ============================================================================
# stitch.tcl : scan chains by location and port buffers
# ============================================================================
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/tpe_top/config.tcl
set_thread_count $thread_count

open_stage place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

proc pin_centre {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new buffer is placed on the pin that it serves. Where the pin is a port
# in a channel mouth, the buffer goes to the nearest spine row, so that its
# long wire runs up the spine and not over a slice.
set rows_box [odb::Rect]
foreach row [$block getRows] {
  $rows_box merge [$row getBBox]
}

proc place_buffer {inst x y} {
  set x [expr {min(max($x, [$::rows_box xMin]), [$::rows_box xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$::rows_box yMin]), [$::rows_box yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_with {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[[$iterm getInst] getBBox] ll] x y
  }
  place_buffer $inst $x $y
}

proc place_at_port {inst port} {
  place_buffer $inst {*}[pin_centre $port]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
# Each chain holds one clock domain. A flop that no clock reaches, or two
# clocks reach, stops the stage.
set domain_of [dict create]
foreach clock_name [dict keys $scan_chains] {
  foreach inst [get_cells [all_registers -clock $clock_name -edge_triggered]] {
    set name [get_full_name $inst]
    if {[dict exists $domain_of $name]} {
      error "register $name is clocked by [dict get $domain_of $name] and $clock_name"
    }
    dict set domain_of $name $clock_name
  }
}

set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $domain_of $name]} {
    error "scan flop $name has no clock of its own chains"
  }
  lassign [$inst getLocation] x y
  dict lappend members [dict get $domain_of $name] [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A clock's flops are shared out by height, from the south. Each share is
# cut into an even number of columns, walked away from the west mouth and
# back in turn, so that a chain starts and ends on the share's edge nearest
# the scan pins.
set mouth_y [lindex [pin_centre "$scan_in_port\[0\]"] 1]

proc column_count {share} {
  set xs [lmap member $share {lindex $member 1}]
  set ys [lmap member $share {lindex $member 2}]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set columns [expr {2 * max(1, round(sqrt([llength $share] * $width / (2.0 * $height)) / 2))}]
  return [expr {min($columns, 2 * max(1, [llength $share] / 2))}]
}

proc walk_share {share} {
  set ys [lmap member $share {lindex $member 2}]
  set low  [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set upward [expr {abs($low - $::mouth_y) <= abs($high - $::mouth_y)}]
  set columns [column_count $share]
  set by_x [lsort -integer -index 1 $share]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $by_x] / $columns}]
    set last  [expr {($column + 1) * [llength $by_x] / $columns - 1}]
    set cells [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {($column % 2 == 0) != $upward} {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
  }
  return $order
}

# A synchronizer's first stage is followed by its own second stage, so that
# its output feeds that flop alone and no chain ends on it.
proc keep_pairs {chains} {
  set by_name [dict create]
  foreach chain $chains {
    foreach member $chain {
      dict set by_name [[lindex $member 0] getName] $member
    }
  }
  dict for {name member} $by_name {
    if {![string match $::sync_first_stage $name]} {
      continue
    }
    set stem [regsub {\$.*$} [string map {.meta .sync_out} $name] {}]
    set partners [lsearch -all -inline -glob [dict keys $by_name] "$stem\$*"]
    if {[llength $partners] != 1} {
      error "synchronizer stage $name has [llength $partners] second stages among the scan flops"
    }
    set partner [dict get $by_name [lindex $partners 0]]
    set paired {}
    foreach chain $chains {
      set chain [lsearch -all -inline -not -exact $chain $partner]
      set at [lsearch -exact $chain $member]
      if {$at >= 0} {
        set chain [linsert $chain [expr {$at + 1}] $partner]
      }
      lappend paired $chain
    }
    set chains $paired
  }
  return $chains
}

set chain_order [dict create]
dict for {clock_name ports} $scan_chains {
  set flops [lsort -integer -index 2 [dict get $members $clock_name]]
  set count [llength $flops]
  set share_size [expr {($count + [llength $ports] - 1) / [llength $ports]}]
  set chains {}
  foreach port $ports {
    set first [expr {[llength $chains] * $share_size}]
    lappend chains [walk_share [lrange $flops $first [expr {min($first + $share_size, $count) - 1}]]]
  }
  set chains [keep_pairs $chains]
  foreach port $ports chain $chains {
    if {[llength $chain] > $scan_chain_limit} {
      error "chain $port holds [llength $chain] flops, over $scan_chain_limit"
    }
    if {[string match $sync_first_stage [[lindex $chain end 0] getName]]} {
      error "chain $port ends on the synchronizer stage [[lindex $chain end 0] getName]"
    }
    dict set chain_order $port [list $clock_name $chain]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# scan_in gets a port buffer, since it drove nothing when the netlist was
# made. The RTL ties scan_out low through a port buffer, whose input moves
# from the tie to the chain's last QN.
set buffer_master [$db findMaster $port_buffer_cell]
set ties {}
dict for {port entry} $chain_order {
  lassign $entry clock_name chain

  set in_port "$scan_in_port\[$port\]"
  set in_net [[$block findBTerm $in_port] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $previous
  place_at_port $buffer $in_port

  # The clock stage finds each chain from its input buffer, which a repair
  # would otherwise remove as a plain buffer
  $buffer setDoNotTouch 1

  set wire 0
  lassign [pin_centre $in_port] last_x last_y
  foreach member $chain {
    lassign $member inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
  }

  set out_port "$scan_out_port\[$port\]"
  lassign [connect_scan_output $block $out_port $previous] out_buffer tie_net
  lappend ties $tie_net
  place_at_port $out_buffer $out_port

  puts [format "scan chain %d on %-4s %4d flops, %6.0f um between neighbours" $port $clock_name \
          [llength $chain] [expr {$wire / double($dbu)}]]
}

# Ties left with no load go
remove_unloaded_ties $ties

# Placement's timing repair can leave an SI alone behind a repair inverter,
# which drives nothing once the SI joins its chain
remove_unloaded_cells $block

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer and nothing else. The clocks get
# their roots from the tree, and scan_en and test_mode hold one value in each
# mode. A buffer or an inverter serves, and ports that meet logic or a slice
# pin get a buffer here.
set static_ports [list clk hclk $scan_enable_port test_mode]
set buffered 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$port in $static_ports || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
      continue
    }
    lappend others $iterm
  }
  if {[llength $others] == 0} {
    continue
  }
  set index [incr buffered]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
                -buffer_name port_buffer_$index -net_name port_net_$index]
  place_with [$block findInst [get_full_name $buffer]] [lindex $others 0]
}
puts "port buffers: $buffered added"

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Design repair leaves the nets of ports under case analysis alone, so a
# test control that runs from the west mouth to the slices unbuffered gets a
# buffer at its pin and one beside each slice pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port [list $scan_enable_port test_mode] {
  set net [[$block findBTerm $port] getNet]
  set slice_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend slice_pins $iterm
    }
  }
  if {[llength $slice_pins] == 0} {
    continue
  }
  foreach iterm $slice_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -load_pins [get_pins $name] -buffer_cell $control_buffer_cell \
                  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                  -buffer_name ${port}_slice_buffer -net_name ${port}_slice]
  }
  set root [insert_buffer -net $port -buffer_cell $control_buffer_cell \
              -buffer_name ${port}_buffer -net_name ${port}_buffered]
  place_at_port [$block findInst [get_full_name $root]] $port
  puts "$port: buffers at its pin and at [llength $slice_pins] slice pins"
}

# Later setup repair takes out buffers that do not pay for themselves, port
# buffers too, so every buffer on a port's net is kept as it is.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers: $kept kept from repair"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The regions have put the south registers at their pins and the stations at
# mid height. The legalizer keeps every other cell out of a region's box, so
# port buffers, hold cells and repairs would stand in a wall along the foot's
# top edge, where all wires between the foot and the spine cross. The
# regions are released here, and later steps move the placed cells only to
# legalize.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The clusters come after the chains, which leave their flops off, and
# before the tree, which clocks them. Each starts on a row.
set spine_rows [lmap row [$block getRows] {$row getBBox}]
set row_left   [tcl::mathfunc::min {*}[lmap box $spine_rows {$box xMin}]]
set row_right  [tcl::mathfunc::max {*}[lmap box $spine_rows {$box xMax}]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $spine_rows {$box yMin}]]
set row_top    [tcl::mathfunc::max {*}[lmap box $spine_rows {$box yMax}]]
set row_step   [expr {round($row_height * $dbu)}]
set points {}
for {set index 0} {$index < $spare_clusters} {incr index} {
  set share [expr {$index % 2 ? 2.0 / 3 : 1.0 / 3}]
  set x [expr {$row_left + $share * ($row_right - $row_left)}]
  set rows_up [expr {round(($index + 0.5) * ($row_top - $row_bottom) / $spare_clusters / $row_step)}]
  set y [expr {$row_bottom + $rows_up * $row_step}]
  lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
add_spare_clusters $block $points clk

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

check_kept_cells $block [concat $revision_cells $spare_cells_kept]
save_stage stitch
