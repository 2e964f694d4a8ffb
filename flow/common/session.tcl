# ============================================================================
# session.tcl : kit loading and stage databases
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $::cell_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc stage_file {stage extension} {
  return [file join $::build_dir $stage $::design_name.$extension]
}

proc open_stage {stage} {
  set database [stage_file $stage odb]
  if {![file exists $database]} {
    error "no database of stage $stage at $database"
  }
  read_kit
  read_db $database
}

proc save_stage {stage} {
  file mkdir [file join $::build_dir $stage]
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  write_verilog [stage_file $stage v]
}

proc cell_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}
