source flow/setup.tcl
source flow/$block_name/closure.tcl
source flow/report.tcl

set ::clock_tree_built 1
# the routed database, or the one that an ECO stage made from it
load_stage [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "$build/6_2_route.odb"}]

# filler and decoupling cells in the gaps, which hold no signal metal, in
# each threshold voltage, since a gap takes a filler of its neighbours' implant
set fillers {}
foreach cell $fill_cells {
  foreach vt {R L SL} {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers

# global_connect passes over dont_touch cells, which left the spare cells of
# link-015's first routing without supplies, so their flags are lifted
# around it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose

save_stage $build/6_final.odb
write_verilog $build/6_final.v
write_def $build/6_final.def

# extracted parasitics for the report and the hand-off, one corner in this
# session, since the kit has one set of extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef.partial

# the extractor dates its file; without the date the file follows from the
# database alone, so that the views after it rebuild only when it changes
set input [open $build/6_final.spef.partial]
set output [open $build/6_final.spef w]
while {[gets $input line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    set line {*DATE "not recorded"}
  }
  puts $output $line
}
close $input
close $output
file delete $build/6_final.spef.partial

# the report reads the parasitics back from the file, as the sign-off does:
# timing taken straight from the extractor read a path of top-015 76 ps
# better than the same parasitics read back
read_spef $build/6_final.spef
report_stage 6_final
