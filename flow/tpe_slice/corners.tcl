# ============================================================================
# corners.tcl : slow and fast corners of the back-end stages
# ============================================================================

# Opens a stage's database with each corner's cell views. The SRAMs have a
# typical view only, which every corner takes, derated by the SDC.
proc open_stage_corners {stage} {
  set database [stage_file $stage odb]
  if {![file exists $database]} {
    error "no database of stage $stage at $database"
  }
  define_corners {*}$::timing_corners
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach corner $::timing_corners {
    foreach lib [concat [string map [list _SS_ _${corner}_] $::cell_libs] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
}
