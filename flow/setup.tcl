set block_name $::env(BLOCK)
set build $::env(BUILD)
source flow/$block_name/config.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# kit views, read in place
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

# the slow corner up to placement; from the clock tree on, the fast corner
# as well, so that hold is repaired where it binds. A corner's set can come
# in two releases (FF SIMPLE_RVT), so only the first is read, as the
# platform does
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc read_corner_liberty {corner file} {
  global corners
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}
source $platform/liberty_suppressions.tcl
foreach corner $corners {
  foreach vt $synth_vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_corner_liberty $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
}

# a level's memories and partitions
if {[file exists flow/$block_name/macros.tcl]} {
  source flow/$block_name/macros.tcl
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
