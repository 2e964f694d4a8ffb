# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every chain holds one clock domain, so each flop must be a clk register.
# The timer's names carry no escapes, the database's do.
set clocked [dict create]
foreach inst [get_cells [all_registers -clock clk -edge_triggered]] {
  dict set clocked [get_full_name $inst] 1
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $clocked [string map {\\ {}} [$inst getName]]]} {
    error "scan flop [$inst getName] is not clocked by clk"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}

set flop_count [llength $flops]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
if {$chain_length > $scan_chain_limit} {
  error "$flop_count scan flops need chains of $chain_length, over $scan_chain_limit"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Chains take equal shares of the flops from south to north. Each share is
# cut into an even number of rows, walked west and east in turn, so that a
# chain starts and ends near the pin edge on the east.
proc chain_rows {members} {
  set ys [lmap member $members {lindex $member 2}]
  set xs [lmap member $members {lindex $member 1}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set rows [expr {2 * max(1, round(sqrt([llength $members] * $height / (3.0 * $width)) / 2))}]
  return [expr {min($rows, 2 * ([llength $members] / 2))}]
}

set by_height [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $by_height [expr {$chain * $chain_length}] \
                 [expr {min(($chain + 1) * $chain_length, $flop_count) - 1}]]
  set rows [chain_rows $members]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * [llength $members] / $rows}]
    set last  [expr {($row + 1) * [llength $members] / $rows - 1}]
    set cells [lsort -integer -index 1 [lrange $members $first $last]]
    if {$row % 2 == 0} {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# scan_in gets a port buffer here, because it drove nothing when the ports
# were buffered. scan_out already has one, which the RTL ties low, so its
# input moves from the tie cell to the chain's last QN.
set buffer_master [$db findMaster $port_buffer_cell]
set pin_inset [expr {round(2.0 * $dbu)}]

proc port_place {port} {
  set bterm [$::block findBTerm $port]
  set box [$bterm getBBox]
  return [list [expr {[$box xMin] - $::pin_inset}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ties {}
set total_wire 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]

  set in_port "$scan_in_port\[$chain\]"
  set in_net [[$block findBTerm $in_port] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[port_place $in_port]
  $buffer setPlacementStatus PLACED

  # The clock stage orders each chain from its input buffer, which a
  # repair would otherwise remove as a plain buffer
  $buffer setDoNotTouch 1

  set previous $buffered
  set last_place [port_place $in_port]
  foreach member $order {
    lassign $member inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set total_wire [expr {$total_wire + (abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])) / double($dbu)}]
    set last_place [list $x $y]
  }

  lassign [connect_scan_output $block "$scan_out_port\[$chain\]" $previous] out_buffer tie_net
  lappend ties $tie_net

  puts [format "scan chain %d: %d flops, %.0f um between neighbours" $chain [llength $order] $total_wire]
  set total_wire 0.0
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# The ties of scan_out drive nothing now
remove_unloaded_ties $ties

# ----------------------------------------------------------------------------
# Unloaded repair cells
# ----------------------------------------------------------------------------
# Timing-driven placement rebuffers each QN net while its own flop's SI still
# reads it, and can leave that SI alone behind an inverter of the repair.
# Stitching moves the SI to the chain and that inverter drives nothing, so it
# is removed here, before the repairs and the legalization that follow.
remove_unloaded_cells $block
