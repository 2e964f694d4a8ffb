# ============================================================================
# scan.tcl : scan swap and chain ends, the same at both levels
# ============================================================================
# Each level's config.tcl gives unscanned_patterns, the registers that stay
# off the chains.

proc unscanned {name} {
  foreach pattern $::unscanned_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each DFFHQNx<n> becomes the SDFHx<n> of its own flavor, with the same
# clock, data and output, and keeps its twin's placement group. SI reads the
# flop's own QN until the chains are stitched, so that no input floats
# meanwhile. SE joins the net of the scan enable port. Any other register
# that is not unscanned stops the stage.
proc swap_scan_flops {block scan_enable_port} {
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  if {$scan_enable eq "NULL" || $scan_enable eq ""} {
    error "port $scan_enable_port drives no net"
  }
  set swapped 0
  set kept    {}
  set plain   {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {![$master isCore] || ![$master isSequential] || [regexp {^(ICG|SDF)} $master_name]} {
      continue
    }
    if {[unscanned $name]} {
      lappend kept "$name ($master_name)"
      continue
    }
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
      lappend plain "$name ($master_name)"
      continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
      error "no scan twin for $name ($master_name)"
    }

    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      set loop_net [odb::dbNet_create $block "${name}_scan_loop"]
      [$inst findITerm QN] connect $loop_net
      dict set nets QN $loop_net
    }

    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]

    set group [$inst getGroup]
    if {$group ne "NULL" && $group ne ""} {
      $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    incr swapped
  }

  global_connect

  puts "scan swap: $swapped flops swapped, [llength $kept] kept unscanned"
  foreach name $kept {
    puts "  unscanned $name"
  }
  if {[llength $plain] > 0} {
    error "[llength $plain] registers with no scan twin, such as [join [lrange $plain 0 4] {, }]"
  }
  return $swapped
}

# The RTL ties each scan output low through a port buffer. The buffer's
# input moves to the chain's last net, and the tie's net is returned.
proc connect_scan_output {block out_port last_net} {
  set out_net [[$block findBTerm $out_port] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "$out_port has no port buffer"
  }
  set out_input [$out_buffer findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $last_net
  return [list $out_buffer $tie_net]
}

# Tie cells whose nets drive nothing once the chains are stitched go, but
# not one marked do-not-touch, such as a revision byte's tie whose net
# synthesis may have shared with a scan output.
proc remove_unloaded_ties {ties} {
  set removed 0
  foreach net [lsort -unique $ties] {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set kept 0
    foreach driver $drivers {
      incr kept [$driver isDoNotTouch]
    }
    if {$kept} {
      continue
    }
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# Combinational cells whose outputs reach no cell input and no port go, and
# then each driver that this leaves without a load, until none is left.
# Cells without a signal output (taps, fillers), sequential cells, blocks and
# cells marked do-not-touch stay.
proc output_loaded {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded_cells {block} {
  set removed {}
  set candidates [lmap inst [$block getInsts] {$inst getName}]
  while {[llength $candidates] > 0} {
    set next {}
    foreach name $candidates {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set master [$inst getMaster]
      if {![$master isCore] || [$master isSequential] || [$inst isDoNotTouch]} {
        continue
      }
      set outputs {}
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          lappend outputs $iterm
        } elseif {$net ne "NULL" && $net ne ""} {
          lappend inputs $net
        }
      }
      if {[llength $outputs] == 0} {
        continue
      }
      set loaded 0
      foreach iterm $outputs {
        incr loaded [output_loaded $iterm]
      }
      if {$loaded > 0} {
        continue
      }

      set output_nets {}
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
          lappend output_nets $net
        }
      }
      lappend removed "$name ([$master getName])"
      odb::dbInst_destroy $inst
      foreach net $output_nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      foreach net [lsort -unique $inputs] {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [[$iterm getInst] getName]
          }
        }
      }
    }
    set candidates [lsort -unique $next]
  }
  puts "unloaded cells: [llength $removed] removed"
  foreach name $removed {
    puts "  removed $name"
  }
  return [llength $removed]
}
