# ============================================================================
# picture.tcl : layout picture of the placed slice
# ============================================================================
source flow/common/session.tcl
source flow/tpe_slice/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [stage_file place def]

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------
# Batch mode takes display settings only through save_image. Supply wires,
# cell pins and tap cells hide the band at this scale, so they are left out.
set options {}
foreach {control visible} {
  "Layers/M1"                  false
  "Layers/M2"                  false
  "Instances/Physical/*"       false
  "Nets/Signal"                false
  "Nets/Clock"                 false
  "Nets/Power"                 false
  "Nets/Ground"                false
  "Misc/Instances/Pins"        false
  "Misc/Instances/names"       true
  "Misc/Scale bar"             true
} {
  lappend options -display_option [list $control $visible]
}

save_image -resolution 0.1 {*}$options [file normalize [stage_file place png]]
