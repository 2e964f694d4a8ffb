# ============================================================================
# spare_route.tcl : route of the changed nets with every other wire held
# ============================================================================
# A scratch session from the patched DEF. Every net that the ECO does not
# change becomes special, with its wires as special wires, so that the
# router can neither move nor rip them. The changed nets keep their wires
# and are routed on the ECO's layers only. The session's DEF gives the
# changed nets' routes, which are spliced into the patched DEF.
source flow/common/session.tcl
source flow/common/route.tcl

set level      $::env(ECO_LEVEL)
set eco_dir    $::env(ECO_BUILD_DIR)
set top_layer  $::env(ECO_TOP_LAYER)
source flow/$level/config.tcl
set_thread_count $thread_count

set out [file join $eco_dir final]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $out patched.def]
set block [ord::get_db_block]

set handle [open [file join $out touched_nets.txt]]
set touched [split [string trim [read $handle]] \n]
close $handle

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  hold_net $net
  incr held
}
puts "ECO route: $held nets held, [llength $touched] to route on M2 to $top_layer"

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-$top_layer
global_route
detailed_route -output_drc [file join $out route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1
set violations [route_violations [file join $out route_drc.rpt]]
puts "ECO route: $violations router violations"
write_def [file join $out routed_nets.def]
if {$violations > 0} {
  error "ECO route: $violations router violations remain, see [file join $out route_drc.rpt]"
}
