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

# The incremental routes above leave some of the tree's nets above the
# leaves on the signal layers: on run release-1.1b the net that feeds seven
# leaf buffers of u_write_b.first_clock ended its global route with 104 um
# on M2 to M4 (3.4 kohm once routed), and its farthest buffer input read
# 62.0 ps at SS against the 60 ps limit, where a global route of the whole
# stage's netlist puts that net on M5 and M6. So the stage ends with a full
# global route, whose guides the detailed route follows, and lists every
# clock net above the leaves that still runs mostly below the clock layers.
# A level sets route_final_full in its closure settings to take this step.
if {[info exists route_final_full] && $route_final_full} {
  global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_1_congestion_final.rpt -verbose
  estimate_parasitics -global_routing
  set below [clock_nets_below_layers $clock_layers]
  puts "route: [llength $below] clock nets above the leaves routed mostly below [lindex $clock_layers 0]"
  foreach item $below {
    puts [format "route:   %s %.1f um below, %.1f um on the clock layers" {*}$item]
  }
  foreach item [worst_clock_tree_inputs 10] {
    puts [format "route: clock tree input %s %.1f ps at SS on the route estimate (%s)" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
  }
}

save_stage $build/6_1_global_route.odb
report_stage 6_1_global_route
