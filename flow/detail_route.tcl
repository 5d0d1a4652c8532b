source flow/setup.tcl
source flow/$block_name/closure.tcl
source flow/report.tcl

set ::clock_tree_built 1
load_stage $build/6_1_global_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $build/reports/6_2_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage $build/6_2_route.odb
