set block_name $::env(BLOCK)
set build $::env(BUILD)
source flow/$block_name/config.tcl

# kit views, one corner only
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

# a corner's set can come in two releases (FF SIMPLE_RVT), so only the
# first is read, as the platform does
set corner $::env(CORNER)
source $platform/liberty_suppressions.tcl
foreach vt $synth_vts {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}

read_db $::env(DATABASE)

# functional constraints without the input drivers, since write_timing_model
# counts a driving cell into every arc of the model
set channel [open $sdc_func]
set lines [split [read $channel] "\n"]
close $channel
set view_sdc $build/views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $channel
read_sdc $view_sdc

# the scan enable stays free, as in the flow, so that the model carries the
# shift paths into the chains besides the functional ones
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(LIBERTY)

# abstract with the pins and every layer up to M5 blocked
if {[info exists ::env(LEF)]} {
  set lef $::env(LEF)
  write_abstract_lef -bloat_occupied_layers $lef

  # M6 holds only the grid's straps, which the abstract keeps as pins, so its
  # obstruction is dropped to leave the top its tracks between them
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp -indices {\n *?OBS\n.*?\n *?END\n} $text obstruction]} {
    error "views: $lef has no obstructions"
  }
  set section [string range $text {*}$obstruction]
  regsub {\n *LAYER M6 ;(\n *RECT [^\n]*)+} $section "" section
  foreach layer {M1 M2 M3 M4 M5} {
    if {![regexp "\n *LAYER $layer ;" $section]} {
      error "views: $lef leaves $layer open"
    }
  }
  foreach supply {VDD VSS} {
    if {![regexp "\n *PIN $supply\n(\[^\n\]*\n){1,4} *LAYER M6 ;" $text]} {
      error "views: $lef has no M6 pin for $supply"
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [string replace $text {*}$obstruction $section]
  close $channel
}
