# ============================================================================
# cts.tcl : clock tree, SRAM branch, scan order and timing repair
# ============================================================================
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/tpe_slice/config.tcl
source flow/tpe_slice/corners.tcl
set_thread_count $thread_count

open_stage_corners place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, timed
# apart from the registers that drive them. Each SRAM is clocked through a
# clock gate of its own, whose clock pin is taken off the clock net here.
# Gate and SRAM hang on a branch of their own once the register tree stands.
set srams {}
set gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gated_net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]
      || [[$gate findITerm CLK] getNet] ne [$block findNet clk] || [llength [$gated_net getITerms]] != 2} {
    error "[$inst getName] is not clocked by a clock gate of its own on clk"
  }
  [$gate findITerm CLK] disconnect
  dict set gates [$inst getName] $gate
  lappend srams $inst
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
# The branch starts at the clock port, so that it moves with the whole tree
# and loads no part of it. Each row of the band has a root buffer at the
# port. Each SRAM's clock gate stands beside its clock pin ahead of a buffer
# of its own, so that the gate drives one buffer input and the buffer the
# pin's 25 fF. The rows lie at different distances from the port, so each
# row's two buffer sizes are chosen by timing every pair, gates included,
# and keeping the one whose mean arrival is nearest the register mean less
# the lead.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc sram_pin {sram} {
  return [get_pins [string map {\\ {}} [$sram getName]]/clk]
}

proc register_latencies {} {
  set latencies {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_masters} {
      lappend latencies [pin_arrival $pin]
    }
  }
  return [lsort -real $latencies]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_buffer {name master input x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block [string map {clkbuf clk} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set rows [dict create]
foreach sram $srams {
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  dict lappend rows [expr {$pin_y / $dbu}] [list $sram $pin_x $pin_y]
}

set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {[$port_box xMin] - round(2 * $macro_halo * $dbu)}]
set half_row [expr {round($row_height * $dbu / 2)}]
set row_index 0
set row_cells {}
dict for {row members} [lsort -stride 2 -integer -index 0 $rows] {
  set feed [clock_buffer clkbuf_sram_row$row_index [lindex $sram_root_cells 0] \
              [[$block findBTerm clk] getNet] $root_x [$port_box yMin]]
  set leaves {}
  foreach member $members {
    lassign $member sram pin_x pin_y
    set name [string map {. _ \\ {} [ {} ] {}} [$sram getName]]
    set gate [dict get $gates [$sram getName]]
    [$gate findITerm CLK] connect $feed
    $gate setLocation [expr {$pin_x + round($macro_halo * $dbu)}] [expr {$pin_y + $half_row}]
    $gate setPlacementStatus PLACED
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    [$sram findITerm clk] disconnect
    set net [clock_buffer clkbuf_sram_$name [lindex $sram_clock_cells 0] $gated_net \
               [expr {$pin_x + round($macro_halo * $dbu)}] [expr {$pin_y - $half_row}]]
    [$sram findITerm clk] connect $net
    lappend leaves [$block findInst clkbuf_sram_$name]
  }
  lappend row_cells [list [$block findInst clkbuf_sram_row$row_index] $leaves [lmap member $members {lindex $member 0}]]
  incr row_index
}

estimate_parasitics -placement
set register_mean [mean [register_latencies]]
set sram_target [expr {$register_mean - $sram_clock_lead}]
foreach entry $row_cells {
  lassign $entry root leaves members
  set best {}
  set best_miss 1e9
  foreach root_cell $sram_root_cells {
    foreach leaf_cell $sram_clock_cells {
      $root swapMaster [$db findMaster $root_cell]
      foreach leaf $leaves {
        $leaf swapMaster [$db findMaster $leaf_cell]
      }
      estimate_parasitics -placement
      set miss [expr {abs([mean [lmap sram $members {pin_arrival [sram_pin $sram]}]] - $sram_target)}]
      if {$miss < $best_miss} {
        set best [list $root_cell $leaf_cell]
        set best_miss $miss
      }
    }
  }
  $root swapMaster [$db findMaster [lindex $best 0]]
  foreach leaf $leaves {
    $leaf swapMaster [$db findMaster [lindex $best 1]]
  }
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
# The chains were stitched by location before the tree stood. They are
# stitched again here, in order of clock arrival.
source $scan_order_script
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
set latencies [register_latencies]
set register_mean [mean $latencies]
puts [format "register clock %.1f to %.1f ps, mean %.1f ps" [lindex $latencies 0] [lindex $latencies end] $register_mean]
foreach sram $srams {
  set pin [sram_pin $sram]
  puts [format "SRAM clock %-50s %6.1f ps, lead %5.1f ps" [get_full_name $pin] [pin_arrival $pin] \
          [expr {$register_mean - [pin_arrival $pin]}]]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which the
# SDC finds once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set hold_cells [repair_functional_hold $cts_hold_margin]

# ----------------------------------------------------------------------------
# Shift repair
# ----------------------------------------------------------------------------
read_enable_free_sdc
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set shift_hold_cells [repair_hold $shift_hold_margin]

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
read_sdc $sdc_file
estimate_parasitics -placement
puts "hold cells: $hold_cells in the functional mode, $shift_hold_cells in scan shift"
report_sram_gates
report_clock_skew
report_clock_skew -hold
foreach corner $timing_corners {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

check_spares [ord::get_db_block] [expr {$spare_columns * $spare_rows}]
save_stage cts
