source flow/setup.tcl
source flow/$block_name/closure.tcl
source flow/report.tcl

set ::clock_tree_built 1
load_stage $build/6_2_route.odb

# filler and decoupling cells in the gaps, which hold no signal metal, in
# each threshold voltage, since a gap takes a filler of its neighbours' implant
set fillers {}
foreach cell $fill_cells {
  foreach vt {R L SL} {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage $build/6_final.odb
write_verilog $build/6_final.v
write_def $build/6_final.def

# extracted parasitics for the report and the hand-off, one corner in this
# session, since the kit has one set of extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
report_stage 6_final
