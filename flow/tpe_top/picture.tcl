# ============================================================================
# picture.tcl : layout picture of a top stage
# ============================================================================
source flow/common/session.tcl
source flow/tpe_top/config.tcl

set stage [env_or PICTURE_STAGE place]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [stage_file $stage def]

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------
# Batch mode takes display settings only through save_image. The rails and
# the upper mesh hide the spine at this scale, so they are left out.
set options {}
foreach {control visible} {
  "Layers/M1"                  false
  "Layers/M2"                  false
  "Layers/M8"                  false
  "Layers/M9"                  false
  "Instances/Physical/*"       false
  "Nets/Signal"                false
  "Nets/Clock"                 false
  "Misc/Instances/names"       true
  "Misc/Scale bar"             true
} {
  lappend options -display_option [list $control $visible]
}

save_image -resolution 0.5 {*}$options [file normalize [stage_file $stage png]]
