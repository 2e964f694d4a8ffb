# ============================================================================
# slice_ports.tcl : clock insertion of the routed slice's port registers
# ============================================================================
source flow/common/session.tcl
source flow/tpe_top/config.tcl
set_thread_count $thread_count

# One corner a session. The slice's view gives the tree inside it only up to
# its latest register, which its port registers lead by about 20 ps, so the
# top balances its slice pins against what is measured here.
set corner [env_or SLICE_CORNER SS]
set slice_dir [env_or SLICE_FINAL build/tpe_slice/final]
set out [file join $build_dir slice_ports]
file mkdir $out

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $slice_srams {
  read_lef $platform_dir/lef/$master.lef
}
foreach lib $cell_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach master $slice_srams {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db [file join $slice_dir $slice_master.odb]

set views_without_drivers 1
set ::clock_tree_built 1
read_sdc $slice_sdc
set_propagated_clock [all_clocks]
set_input_transition $slice_pin_slew [get_ports clk]
read_spef [file join $slice_dir $slice_master.spef]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
set registers [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set registers [get_full_name [$pin instance]] $pin
}
set ports [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    dict set ports $name [dict get $registers $name]
  }
}

set arrivals [dict create]
foreach {name pin} $ports {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  dict set arrivals $name [expr {($early + $late) / 2.0}]
}
if {[dict size $ports] == 0} {
  error "no port registers found in $slice_master"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

set handle [open [file join $out $corner.txt] w]
puts $handle [format "%s %.1f %d" $corner $mean [dict size $ports]]
close $handle
puts [format "%s: %d port registers of %s at %.1f ps from its clock pin" $corner [dict size $ports] $slice_master $mean]

# ----------------------------------------------------------------------------
# Boundary ports
# ----------------------------------------------------------------------------
# The earliest and latest register of each boundary port, for the pair skew
# of the top's clock stage. Inputs name the registers that capture them,
# outputs those that launch them.
set handle [open [file join $out ${corner}_ports.txt] w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![regexp $boundary_ports $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  set times {}
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {[dict exists $arrivals $cell_name]} {
      lappend times [dict get $arrivals $cell_name]
    }
  }
  if {[llength $times]} {
    puts $handle [format "%s %.2f %.2f" $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    incr count
  }
}
close $handle
puts "$corner: $count boundary ports with port registers"

