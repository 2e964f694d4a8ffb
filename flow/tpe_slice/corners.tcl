# ============================================================================
# corners.tcl : corners, modes, hold repair and SRAM report of the back end
# ============================================================================

# Opens a stage's database with each corner's cell views. The SRAMs have a
# typical view only, which every corner takes, derated by the SDC.
proc open_stage_corners {stage} {
  set database [stage_file $stage odb]
  if {![file exists $database]} {
    error "no database of stage $stage at $database"
  }
  define_corners {*}$::timing_corners
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach corner $::timing_corners {
    foreach lib [concat [string map [list _SS_ _${corner}_] $::cell_libs] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
}

# Reads the scan shift SDC with scan_en left free. Held at 1, the enable
# lets the timer pass no edge through the clock gates, and held at either
# value it hides the slew of its own buffer tree. Free, it times every path
# of both modes for hold and every net for slew.
proc read_enable_free_sdc {} {
  read_sdc $::shift_sdc_file
  unset_case_analysis [get_ports $::scan_enable_port]
}

# Hold repair with the delay cells freed for it alone. Returns the count of
# cells that it added.
proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  set before [cell_count]
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_delay_cells
  return [expr {[cell_count] - $before}]
}

# Hold repair of the functional mode. Shift paths end at SI pins, and the
# timer reads them in this mode too, so they are left out here and repaired
# to the shift margin once the shift constraints are read.
proc repair_functional_hold {margin} {
  set shift_pins [get_pins -quiet */SI]
  set_false_path -hold -to $shift_pins
  set added [repair_hold $margin]
  unset_path_exceptions -hold -to $shift_pins
  return $added
}

# Each SRAM's clock gate with its clock arrival beside the SRAM's, the setup
# slack of its enable beside that of the SRAM's chip enable (ps, worst
# corner), and the hold cells that stand before the SRAMs' inputs
proc report_sram_gates {} {
  set block [ord::get_db_block]
  set hold_cells [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set sram [string map {\\ {}} [$inst getName]]
    set gate ""
    set net [[$inst findITerm clk] getNet]
    while {$gate eq "" && $net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      } elseif {[string match ICG* [[$driver getMaster] getName]]} {
        set gate [string map {\\ {}} [$driver getName]]
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$gate eq ""} {
      error "no clock gate before $sram"
    }
    puts [format "SRAM gate %-52s clock %6.1f ps at the gate, %6.1f ps at the SRAM;\
                  enable setup %6.1f ps, chip enable setup %6.1f ps" $gate \
            [get_property [get_pins $gate/CLK] arrival_max_rise] \
            [get_property [get_pins $sram/clk] arrival_max_rise] \
            [get_property [get_pins $gate/ENA] slack_max] [get_property [get_pins $sram/ce_in] slack_max]]

    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL" && $net ne ""} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]]} {
          break
        }
        dict set hold_cells [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  puts "hold cells before SRAM inputs: [dict size $hold_cells]"
}
