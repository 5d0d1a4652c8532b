source flow/setup.tcl
source flow/$block_name/closure.tcl
source flow/scan.tcl
source flow/clock.tcl
source flow/report.tcl

load_stage $build/4_place.odb
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the trees run on the upper clock layer, whose resistance is well below the
# platform's mean clock wire, unless the level names another
if {[info exists cts_clock_wire_layer]} {
  set_wire_rc -clock -layer $cts_clock_wire_layer
} else {
  set_wire_rc -clock -layer [lindex $clock_layers end]
}

# a level may build its own tree; the others take the tree builder's
if {[file exists flow/$block_name/tree.tcl]} {
  source flow/$block_name/tree.tcl
}
if {[llength [info procs build_tree]]} {
  build_tree
} else {
  set memory_clocks [detach_memory_clocks $memory_masters]
  set tree_options {}
  set wire_options {}
  if {[info exists cts_buffer_distance]} {
    lappend tree_options -distance_between_buffers $cts_buffer_distance
    lappend wire_options -max_wire_length $cts_buffer_distance
  }
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$tree_options
  attach_memory_clocks $memory_clocks [lindex $cts_buffers end]
  set_propagated_clock [all_clocks]
  repair_clock_nets {*}$wire_options
}

# chains follow the leaves of the tree
scan_order_by_leaf $build/4_scan_chains.txt $build/5_scan_chains.txt

# port budgets count from the built tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set legalize_options {}
if {[info exists cts_legalize_rows]} {
  lappend legalize_options -max_displacement [list 500 $cts_legalize_rows]
}
detailed_placement {*}$legalize_options
save_stage $build/5_1_tree.odb
report_stage 5_1_tree

# setup first, then hold at the fast corner with a margin for the flat view
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage $build/5_cts.odb
report_stage 5_cts
