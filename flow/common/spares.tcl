# ============================================================================
# spares.tcl : spare cell clusters and kept tie cells
# ============================================================================

# ----------------------------------------------------------------------------
# Cluster content
# ----------------------------------------------------------------------------
# Kind, master and row of each cell. The two rows of a cluster are about
# 3 and 4.5 um long.
set spare_cells {
  flop_a  SDFHx1_ASAP7_75t_R  0
  nand2_a NAND2x1_ASAP7_75t_R 0
  nand2_b NAND2x1_ASAP7_75t_R 0
  nor2_a  NOR2x1_ASAP7_75t_R  0
  nor2_b  NOR2x1_ASAP7_75t_R  0
  inv_a   INVx2_ASAP7_75t_R   0
  inv_b   INVx2_ASAP7_75t_R   0
  flop_b  SDFHx1_ASAP7_75t_R  1
  aoi22   AOI22x1_ASAP7_75t_R 1
  oai22   OAI22x1_ASAP7_75t_R 1
  xor2    XOR2x1_ASAP7_75t_R  1
  ao222   AO222x2_ASAP7_75t_R 1
  buf     BUFx4_ASAP7_75t_R   1
  tiehi   TIEHIx1_ASAP7_75t_R 1
  tielo   TIELOx1_ASAP7_75t_R 1
}

proc spare_name {index kind} {
  return [format "spare_%02d_%s" $index $kind]
}

# ----------------------------------------------------------------------------
# One cluster
# ----------------------------------------------------------------------------
# Every gate and flop input is tied to the cluster's TIELO, and the TIEHI is
# left free for a later change. The gates and the tie net are do-not-touch,
# so that no sweep or repair takes them. The flops are clocked by the given
# clock net and stay free, because the tree builder stops on a do-not-touch
# sink. Cells are placed from (x, y) in dbu and legalized later.
proc add_spare_cluster {block index x y clock_net} {
  set db    [ord::get_db]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_h [expr {round(0.27 * $dbu)}]

  set tie_net [odb::dbNet_create $block [format "spare_%02d_low" $index]]
  set cells {}
  array set cursor [list 0 $x 1 $x]
  foreach {kind master_name row} $::spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      error "spare master $master_name not found"
    }
    set name [spare_name $index $kind]
    if {[$block findInst $name] ne "NULL"} {
      error "spare $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $cursor($row) [expr {$y + $row * $row_h}]
    $inst setPlacementStatus PLACED
    set cursor($row) [expr {$cursor($row) + [$master getWidth]}]
    lappend cells $inst
  }

  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      if {[string match TIELO* $master_name]} {
        [$inst findITerm L] connect $tie_net
      }
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return $cells
}

# ----------------------------------------------------------------------------
# Clusters at a list of points
# ----------------------------------------------------------------------------
# points: {x y} pairs in um, from the first cluster on. Returns the count of
# cells made.
proc add_spare_clusters {block points clock_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_net [$block findNet $clock_name]
  if {$clock_net eq "NULL" || $clock_net eq ""} {
    error "no clock net $clock_name for the spare flops"
  }
  set count 0
  set index 0
  foreach point $points {
    lassign $point x y
    set cells [add_spare_cluster $block $index [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $clock_net]
    incr count [llength $cells]
    puts [format "spare cluster %02d at %.2f %.2f um, %d cells" $index $x $y [llength $cells]]
    incr index
  }
  global_connect
  return $count
}

# ----------------------------------------------------------------------------
# Kept cells of the netlist
# ----------------------------------------------------------------------------
# The revision byte's tie cells drive one mux input each or nothing, so
# they are marked do-not-touch as soon as the netlist is linked.
proc keep_cells {block patterns} {
  set kept 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
        break
      }
    }
  }
  puts "kept cells: $kept marked do-not-touch"
  return $kept
}

# ----------------------------------------------------------------------------
# Spare count
# ----------------------------------------------------------------------------
# Counts the spare cells of each cluster, and stops the stage unless each of
# the expected clusters holds every kind on its own master. Returns the
# count of spare cells.
proc check_spares {block clusters} {
  set masters [dict create]
  foreach {kind master_name row} $::spare_cells {
    dict set masters $kind $master_name
  }
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> index kind]} {
      dict set found [list [scan $index %d] $kind] [[$inst getMaster] getName]
    }
  }

  set problems {}
  for {set index 0} {$index < $clusters} {incr index} {
    dict for {kind master_name} $masters {
      set key [list $index $kind]
      if {![dict exists $found $key]} {
        lappend problems "[spare_name $index $kind] is missing"
      } elseif {[dict get $found $key] ne $master_name} {
        lappend problems "[spare_name $index $kind] is a [dict get $found $key]"
      }
    }
  }
  set flops [llength [lsearch -all [lmap key [dict keys $found] {lindex $key 1}] flop_*]]
  set count [dict size $found]
  if {$count != $clusters * [dict size $masters]} {
    lappend problems "$count spare cells, not [expr {$clusters * [dict size $masters]}]"
  }
  puts "spare cells: $count in $clusters clusters, $flops of them flops"
  if {[llength $problems]} {
    error "spare cells: [join [lrange $problems 0 4] {; }]"
  }
  return $count
}

# ----------------------------------------------------------------------------
# Cells side by side
# ----------------------------------------------------------------------------
# The cells go abutted into the row nearest the centre of the anchor cells,
# on the first free run of sites out from that centre, and are fixed there
# (FIRM, written as FIXED in the DEF).
# A run is free when no fixed cell overlaps it. Movable cells in the way are
# left to the legalizer. Returns the lower left corner in dbu.
proc place_beside {block cells anchors} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $anchors {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {![llength $anchors]} {
    error "no anchor cell for [lmap inst $cells {$inst getName}]"
  }
  set target_x [expr {$sum_x / [llength $anchors]}]
  set target_y [expr {$sum_y / [llength $anchors]}]

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $target_y)}] $row
  }]]
  foreach entry [lrange $rows 0 5] {
    set row  [lindex $entry 1]
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [expr {round(($target_x - $width / 2.0 - [$box xMin]) / $site)}]
    set last  [expr {([$box xMax] - [$box xMin] - $width) / $site}]
    for {set step 0} {$step <= $last} {incr step} {
      foreach index [list [expr {$first + $step}] [expr {$first - $step}]] {
        if {$index < 0 || $index > $last} {
          continue
        }
        set x [expr {[$box xMin] + $index * $site}]
        set clear 1
        foreach other $fixed {
          lassign $other x0 y0 x1 y1
          if {$x0 < $x + $width && $x1 > $x && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set cursor $x
        foreach inst $cells {
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor [$box yMin]
          $inst setPlacementStatus FIRM
          incr cursor [[$inst getMaster] getWidth]
        }
        return [list $x [$box yMin]]
      }
    }
  }
  error "no free sites for [lmap inst $cells {$inst getName}] near the anchors"
}

# ----------------------------------------------------------------------------
# Kept cell count
# ----------------------------------------------------------------------------
# expected: pattern and count pairs. A stage whose database holds another
# count of such cells stops.
proc check_kept_cells {block expected} {
  foreach {pattern count} $expected {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        incr found
      }
    }
    puts "kept cells: $found matching $pattern, $count expected"
    if {$found != $count} {
      error "$found cells match $pattern, not $count"
    }
  }
}
