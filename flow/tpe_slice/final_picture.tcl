# ============================================================================
# final_picture.tcl : layout picture of the routed slice
# ============================================================================
source flow/common/session.tcl
source flow/tpe_slice/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [stage_file final def]

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------
# At this scale the wires of M1 to M4 and the fillers only grey the picture
# out, so it shows the cells, the macros and the M5 and M6 wiring.
set options {}
foreach {control visible} {
  "Layers/M1"                  false
  "Layers/M2"                  false
  "Layers/M3"                  false
  "Layers/M4"                  false
  "Instances/Physical/*"       false
  "Nets/Power"                 false
  "Nets/Ground"                false
  "Misc/Instances/Pins"        false
  "Misc/Instances/names"       true
  "Misc/Scale bar"             true
} {
  lappend options -display_option [list $control $visible]
}

set picture [env_or PICTURE_FILE [stage_file final png]]
save_image -resolution [env_or PICTURE_RESOLUTION 0.2] {*}$options [file normalize $picture]
