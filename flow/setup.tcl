set block_name $::env(BLOCK)
set build $::env(BUILD)
source flow/$block_name/config.tcl
set_thread_count 8

# kit views, read in place
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

# slow corner for placement
source $platform/liberty_suppressions.tcl
foreach vt $synth_vts {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}

# read a stage's database with the functional constraints
proc load_stage {database} {
  global sdc_func platform
  read_db $database
  read_sdc $sdc_func
  source $platform/setRC.tcl
}

# write a database only when the stage is complete
proc save_stage {database} {
  write_db $database.partial
  file rename -force $database.partial $database
}
