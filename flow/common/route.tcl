# ============================================================================
# route.tcl : router violations, fill and antennas, the same at both levels
# ============================================================================

# Counts the violations in a report that detailed_route -output_drc wrote
proc route_violations {report} {
  if {![file exists $report]} {
    error "no router report at $report"
  }
  set count 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Fills the rows with the level's filler cells, connects their supplies and
# checks the placement. Returns the antenna violations that check_antennas
# writes to OUT/antenna.rpt and the violations that the router left in the
# report of the last stage that routed, as a list of two counts.
proc fill_and_count_violations {out {routed_stage route}} {
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose

  set antenna_violations [check_antennas -report_file [file join $out antenna.rpt]]
  set route_violations [route_violations [file join $::build_dir $routed_stage route_drc.rpt]]
  return [list $antenna_violations $route_violations]
}
