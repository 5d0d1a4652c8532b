source flow/setup.tcl
source flow/$block_name/closure.tcl
source flow/scan.tcl
source flow/clock.tcl
source flow/report.tcl
if {[file exists flow/$block_name/tree.tcl]} {
  source flow/$block_name/tree.tcl
}

set ::clock_tree_built 1
load_stage $build/5_cts.odb
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the lower layers carry the cells' pins and the rails, so they keep less of
# their tracks for routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_1_congestion.rpt -verbose

# a level that built its own tree balances its groups again on the routes,
# each round of buffers followed by an incremental route
estimate_parasitics -global_routing
if {[llength [info procs rebalance_groups]]} {
  set begin {global_route -start_incremental}
  set update {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}
  rebalance_groups g $begin $update
  realign_shift_trees g $begin $update
}

# port budgets again, now from the routed clock wires. The tree's edits
# leave nets marked invalid that the routed estimate does not clear, and the
# next repair then stops with EST-0104; a placement estimate clears them.
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
estimate_parasitics -global_routing

# repairs on the routed estimate, each followed by an incremental route of
# the nets that it moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

save_stage $build/6_1_global_route.odb
report_stage 6_1_global_route
