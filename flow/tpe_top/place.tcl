# ============================================================================
# place.tcl : timing-driven placement and repair
# ============================================================================
source flow/common/session.tcl
source flow/common/spares.tcl
source flow/tpe_top/config.tcl
set_thread_count $thread_count

open_stage scan

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
# The SDC carries the uncertainty and the 5% derates
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Revision byte
# ----------------------------------------------------------------------------
# Each ID bit's two ties are fixed side by side beside the bit's read data
# register and the mux cells that its wired tie drives, so that one via or
# one M1 or M2 wire moves the bit to the other tie.
set block [ord::get_db_block]
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set cells {}
  foreach pattern [concat $revision_ties [list $revision_register]] {
    set name [format $pattern $bit]
    if {![dict exists $by_name $name]} {
      error "no cell $name for revision bit $bit"
    }
    lappend cells [dict get $by_name $name]
  }
  set ties [lrange $cells 0 1]
  set anchors [lrange $cells 2 end]
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || $net eq ""} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend anchors [$load getInst]
        }
      }
    }
  }
  lassign [place_beside $block $ties $anchors] x y
  puts [format "revision bit %d: ties at %.3f %.3f um beside %s" $bit [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
          [join [lmap inst $anchors {$inst getName}] ", "]]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

check_kept_cells $block $revision_cells
save_stage place
