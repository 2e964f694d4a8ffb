# ============================================================================
# synth.tcl : gatesyn script for one level
# ============================================================================
# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools.mk set
# in the environment.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Liberty file sets the time unit (ps), so the fakeram views,
# which are in ns, come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names, polarity and count, so that the sign-off rtl
# check and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as modules for the per-unit counts, with logic optimized
# across their borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes $::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates are instantiated, and kept whatever their enable
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Both tie cells of every revision bit are kept, the unused one with its
# output open, so that a metal change can move the bit to the other cell.
# Cell names are local to their module here, so the ties are found by cell.
set revision_ties [get_cells -quiet -hierarchical -filter {ref_name =~ TIE*} {*u_high *u_low}]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

report_results              > $out/results.txt
report_estimate             > $out/estimate.txt
report_cell_usage           > $out/cells_by_unit.txt
report_cell_usage -flat     > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
report_self_check           > $out/self_check.txt

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# ----------------------------------------------------------------------------
# Cells by threshold voltage, flops by clock
# ----------------------------------------------------------------------------
array set flavour {R 0 L 0 SL 0 other 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        incr flavour($vt)
    } else {
        incr flavour(other)
    }
}
set standard [expr {$flavour(R) + $flavour(L) + $flavour(SL)}]

set counts [open $out/counts.txt w]
puts $counts [format "%-20s %8d" standard_cells $standard]
puts $counts [format "%-20s %8d" macros_and_boxes $flavour(other)]
foreach vt {R L SL} {
    puts $counts [format "%-20s %8d %6.1f%%" cells_$vt $flavour($vt) [expr {100.0 * $flavour($vt) / max($standard, 1)}]]
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops 0
    foreach cell [all_registers -clock $name -cells] {
        if {![get_property $cell is_macro]} {
            incr flops
        }
    }
    puts $counts [format "%-20s %8d" flops_$name $flops]
}
close $counts
