# ============================================================================
# export_level.tcl : netlist and parasitics of one level's stage
# ============================================================================
source flow/common/session.tcl

set level [env_or EXPORT_LEVEL tpe_slice]
if {$level ni {tpe_slice tpe_top}} {
  error "EXPORT_LEVEL is $level, not tpe_slice or tpe_top"
}
source flow/$level/config.tcl
set_thread_count $thread_count

# The stage is the folder that holds the database, and the layout's folder
# the one above it
set database [env_or EXPORT_DB $build_dir/final/$level.odb]
if {[file tail $database] ne "$level.odb"} {
  error "EXPORT_DB is $database, not a database of $level"
}
set stage     [file tail [file dirname $database]]
set build_dir [file dirname [file dirname $database]]
set out       [env_or EXPORT_DIR build/checks/export/$level]
file mkdir $out
puts "database: $database"

open_stage $stage

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps and fillers have no logic and no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $out $level.v]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed stage is extracted from its wires. Before routing the wires are
# estimated from the placement, and the note beside them says which.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set routed 1
    break
  }
}

if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [file join $out $level.spef]
  set kind extracted
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file [file join $out $level.spef]
  set kind estimated
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Once a tree is built the clock port drives buffers only, and no register
# or clock gate sits on its net.
set tree built
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    set tree none
    break
  }
}

set note [open [file join $out parasitics.txt] w]
puts $note "database $database"
puts $note "stage $stage"
puts $note "parasitics $kind"
puts $note "tree $tree"
close $note
puts "$level: netlist of stage $stage, parasitics $kind, clock tree $tree"
