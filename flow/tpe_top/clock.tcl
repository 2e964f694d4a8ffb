# ============================================================================
# clock.tcl : clock trees and timing repair at SS and FF
# ============================================================================
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/tpe_top/config.tcl
source flow/tpe_top/stages.tcl
set_thread_count $thread_count

open_corners stitch

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# clk runs from its pin at the spine's foot to the south registers, the mid
# station and the four slice pins. Each slice pin is reached earlier by the
# tree inside the slice, which its view gives as insertion delay.
#
# The spare flops stand alone along the spine, and as sinks of the tree they
# lengthened its latest branch from 348 to 384 ps. They leave clk while the
# tree is built, and each then joins the ungated leaf net of clk whose buffer
# stands nearest. A trunk nearer by slowed its registers.
set spare_clocks {}
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {[string match [lindex $spare_cells_kept 0] [$inst getName]] && $clock_iterm ne "NULL"} {
    lappend spare_clocks $clock_iterm
    $clock_iterm disconnect
  }
}

lassign $clock_cluster cluster_size cluster_diameter
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -max_skew $clock_max_skew
report_cts

set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_clk$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y [[$inst findITerm Y] getNet]]
  }
}
foreach clock_iterm $spare_clocks {
  lassign [[$clock_iterm getInst] getLocation] x y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}] [lindex $leaf 2]
  }]] 0]
  $clock_iterm connect [lindex $nearest 1]
  puts [format "spare flop %s on %s, %.1f um from its buffer" [[$clock_iterm getInst] getName] \
          [[lindex $nearest 1] getName] [expr {[lindex $nearest 0] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
read_built_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# South input taps
# ----------------------------------------------------------------------------
# The post and arrival stations take their inputs at a minimum delay of 0
# from the mean clock arrival, but the early and late derates of the whole
# insertion put their registers some 27 ps after it at FF, which hold
# chains made up. The tree builder ignores set_clock_latency, so the
# stations' clock gates move to a buffer of their own on a net further up
# the tree. Of the nets above each gate's leaf, the one whose tap leads the
# gates by nearest to the aim is kept.
proc mean_mid_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    lassign [clock_arrival $pin $corner] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A tap stands at the pin of the net that it joins nearest to its gates. At
# the gates it hung a long branch on a trunk of the spine, which was then
# some 25 ps slower than its balanced sibling.
proc place_tap {tap net centre} {
  lassign $centre x y
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  if {$best eq {}} {
    $tap setLocation $x $y
  } else {
    $tap setLocation [lindex $best 1] [lindex $best 2]
  }
}

set gates [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $south_tap_gates {
    if {[string match $pattern $name] && [string match ICG* [[$inst getMaster] getName]]} {
      set clock_iterm [$inst findITerm CLK]
      dict lappend gates [[$clock_iterm getNet] getName] $clock_iterm
    }
  }
}
if {![dict size $gates]} {
  error "no clock gate matches $south_tap_gates"
}

set tap_master [[ord::get_db] findMaster $south_tap_buffer]
set tap_index 0
dict for {leaf_name iterms} $gates {
  set leaf [$block findNet $leaf_name]
  set pins [lmap iterm $iterms {get_pins [string map {\\ {}} "[[$iterm getInst] getName]/CLK"]}]
  set base [lmap corner $timing_corners {mean_mid_arrival $pins $corner}]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }

  set name "clkbuf_south_tap_$tap_index"
  set tap [odb::dbInst_create $block $tap_master $name]
  set tap_net [odb::dbNet_create $block "clknet_south_tap_$tap_index"]
  $tap_net setSigType CLOCK
  set centre [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  $tap setPlacementStatus PLACED
  [$tap findITerm Y] connect $tap_net
  move_sinks $iterms $tap_net

  # Up the tree from the leaf's own driver
  set best {}
  set net $leaf
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL" || $net eq ""} {
      break
    }
    place_tap $tap $net $centre
    [$tap findITerm A] connect $net
    estimate_parasitics -placement
    set lead [lmap corner $timing_corners before $base {expr {$before - [mean_mid_arrival $pins $corner]}}]
    set miss [expr {abs([lindex $lead end] - $south_tap_lead)}]
    puts [format "south tap %d on %s: gates lead by %s ps" $tap_index [$net getName] \
            [join [lmap value $lead {format %.1f $value}] /]]
    if {[lindex $lead 0] <= $south_tap_lead_most && ($best eq {} || $miss < [lindex $best 0])} {
      set best [list $miss $net $lead]
    }
    [$tap findITerm A] disconnect
  }
  if {$best eq {}} {
    error "no net above $leaf_name for a south tap"
  }
  lassign $best miss net lead
  place_tap $tap $net $centre
  [$tap findITerm A] connect $net
  set_dont_touch [get_cells $name]
  puts [format "south tap %d: %d gates from %s to %s, %s ps earlier" $tap_index [llength $iterms] \
          $leaf_name [$net getName] [join [lmap value $lead {format %.1f $value}] /]]
  incr tap_index
}
estimate_parasitics -placement
read_built_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice pins
# ----------------------------------------------------------------------------
# The builder balances each slice pin with the view's insertion, which runs
# to the slice's latest register, while its port registers come earlier.
# Delay buffers ahead of a slice pin are kept while each lowers the worst
# pair skew of SS and FF, and are kept out of later repairs. The spine side
# of every pair stays as it is.
set inside [dict create]
foreach corner $timing_corners {
  dict set inside $corner [slice_port_ranges $corner]
}

proc judged_pairs {slice spine} {
  return [lmap corner $::timing_corners {
    pair_skew $slice $corner [dict get $spine $corner] [dict get $::inside $corner] $::slice_route_lag
  }]
}

proc shown {values} {
  return [join [lmap value $values {format %.1f $value}] /]
}

foreach slice [slice_names] {
  set facing [slice_facing $slice]
  set spine [dict create]
  foreach corner $timing_corners {
    dict set spine $corner [facing_ranges $facing $corner]
  }
  set pin [get_pins $slice/clk]
  set location [lmap value [lrange [[$block findITerm "$slice/clk"] getAvgXY] 1 2] {
    expr {$value / double($dbu)}}]
  set pairs [judged_pairs $slice $spine]
  puts "$slice: pair skew [shown $pairs] ps at [dict size $facing] ports"
  for {set count 0} {$count < $slice_delay_most} {incr count} {
    set buffer [insert_buffer -load_pins $pin -buffer_cell $slice_delay_cell -location $location \
                  -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay]
    estimate_parasitics -placement
    set trial [judged_pairs $slice $spine]
    if {[tcl::mathfunc::max {*}$trial] >= [tcl::mathfunc::max {*}$pairs]} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      break
    }
    set_dont_touch $buffer
    puts "$slice: pair skew from [shown $pairs] to [shown $trial] ps with [get_full_name $buffer]"
    set pairs $trial
  }
}

# ----------------------------------------------------------------------------
# Scan chains by clock arrival
# ----------------------------------------------------------------------------
# Each chain keeps its ports and flops and is stitched again, latest clock
# first in steps of arrival, each step in the order of the walk by
# location, so that shift hops run from later to earlier branches of the
# tree. A synchronizer's first stage keeps its own second stage behind it.
proc next_scan_flop {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc mid_arrival {inst clock corner} {
  lassign [clock_arrival [get_pins [string map {\\ {}} [$inst getName]]/CLK] $corner $clock] early late
  return [expr {($early + $late) / 2.0}]
}

dict for {clock_name ports} $scan_chains {
  foreach port $ports {
    set first [$block findNet "scan_in_buffered_$port"]
    set chain {}
    set net $first
    while {1} {
      set next [next_scan_flop $net]
      if {![llength $next]} {
        break
      }
      if {[llength $next] > 1} {
        error "chain $port forks after [llength $chain] flops"
      }
      lappend chain [lindex $next 0]
      set net [[[lindex $next 0] findITerm QN] getNet]
    }

    set units {}
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set inst [lindex $chain $index]
      set unit [list $inst]
      if {[string match $sync_first_stage [$inst getName]]} {
        incr index
        lappend unit [lindex $chain $index]
      }
      lappend units [list [expr {-int(floor([mid_arrival $inst $clock_name FF] / $scan_arrival_step))}] $unit]
    }
    set order {}
    foreach unit [lsort -integer -index 0 $units] {
      lappend order {*}[lindex $unit 1]
    }

    set out_net [[$block findBTerm "$scan_out_port\[$port\]"] getNet]
    set out_buffer [[net_driver $out_net] getInst]
    set previous $first
    set wire 0
    set last {}
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      lassign [$inst getLocation] x y
      if {[llength $last]} {
        incr wire [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
    # The port buffer is kept from repair, and let go for the move alone
    set out_input [$out_buffer findITerm A]
    $out_buffer setDoNotTouch 0
    $out_input disconnect
    $out_input connect $previous
    $out_buffer setDoNotTouch 1
    puts [format "scan chain %d on %-4s %4d flops, %6.0f um between neighbours, %d arrival steps" $port \
            $clock_name [llength $order] [expr {$wire / double($dbu)}] \
            [llength [lsort -unique [lmap unit $units {lindex $unit 0}]]]]
  }
}

# Buffers that served only a scan input before go
remove_unloaded_cells $block
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup

set outputs [slice_outputs]
set_false_path -hold -through $outputs
repair_hold
unset_path_exceptions -hold -through $outputs
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set out [file join $build_dir clock]
file mkdir $out
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.rpt
report_slice_clocks $out/clocks.txt

check_kept_cells $block [concat $revision_cells $spare_cells_kept]
save_stage clock
