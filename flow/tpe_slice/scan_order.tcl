# ============================================================================
# scan_order.tcl : scan chains stitched again by clock arrival
# ============================================================================
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops and their clock
# ----------------------------------------------------------------------------
# The early arrival is the fast corner's, at which shift hold is judged.
# Spare flops stay off the chains.
set flops {}
set arrivals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set arrival [get_property [get_pins [string map {\\ {}} $name]/CLK] arrival_min_rise]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $arrival [[[$inst findITerm CLK] getNet] getName]]
  lappend arrivals $arrival
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

set flop_count [llength $flops]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Chains keep their equal shares of the flops from south to north. Each one
# is walked from its scan input to the nearest flop clocked no later than
# the window after the one before, so that shift paths need no hold cell.
# A flop on the same leaf of the tree, which the timer takes as clocked
# together, goes first if it lies at most the detour (um) further. The scan
# input counts as clocked at the registers' mean.
proc arrival_walk {members start_x start_y start_arrival} {
  set left $members
  set order {}
  set x $start_x
  set y $start_y
  set arrival $start_arrival
  set leaf ""
  set late_steps 0
  while {[llength $left]} {
    set best -1
    set best_distance 0
    set leaf_best -1
    set leaf_distance 0
    set earliest -1
    set index 0
    foreach member $left {
      lassign $member inst member_x member_y member_arrival member_leaf
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$member_leaf eq $leaf && ($leaf_best < 0 || $distance < $leaf_distance)} {
        set leaf_best $index
        set leaf_distance $distance
      }
      if {$member_arrival <= $arrival + $::scan_order_window && ($best < 0 || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      if {$earliest < 0 || $member_arrival < [lindex $left $earliest 3]} {
        set earliest $index
      }
      incr index
    }
    if {$leaf_best >= 0 && ($best < 0 || $leaf_distance <= $best_distance + $::scan_order_detour * $::dbu)} {
      set best $leaf_best
    }
    if {$best < 0} {
      set best $earliest
      incr late_steps
    }
    set member [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $member
    lassign $member inst x y arrival leaf
  }
  return [list $order $late_steps]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each SI moves to its new predecessor's QN net, and each scan_out buffer to
# its chain's last QN net. Repair buffers that fed an old SI alone are left
# without loads and removed.
set by_height [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $by_height [expr {$chain * $chain_length}] \
                 [expr {min(($chain + 1) * $chain_length, $flop_count) - 1}]]
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  if {$in_buffer eq "NULL" || $in_buffer eq ""} {
    error "no scan input buffer of chain $chain"
  }
  lassign [$in_buffer getLocation] start_x start_y
  lassign [arrival_walk $members $start_x $start_y $register_mean] order late_steps

  set previous [[$in_buffer findITerm Y] getNet]
  set last_x $start_x
  set last_y $start_y
  set wire 0.0
  foreach member $order {
    lassign $member inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set wire [expr {$wire + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
    set last_x $x
    set last_y $y
  }

  set out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq ""} {
    error "$scan_out_port\[$chain\] has no port buffer"
  }
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect $previous

  puts [format "scan chain %d: %d flops, %.0f um between neighbours, %d steps to a later clock" \
          $chain [llength $order] $wire $late_steps]
}

remove_unloaded_cells $block
