source flow/setup.tcl
source flow/scan.tcl
source flow/psw_top/scan.tcl
source flow/report.tcl

load_stage $build/3_pdn.odb
# the platform's RC table stops at M7, and the grid's M8 and M9 need a value
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the scan enable stays free in the flow, so that shift paths are timed and
# its net is buffered like any other
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# global placement, timed at the slow corner
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# the top's own chains by placement
top_scan_stitch $scan_chains $scan_first_chain $scan_cell $build/4_scan_chains.txt

# spare cells over every logic region and the west and east edge bands,
# after the chains so that no chain takes a spare flop
source flow/spares.tcl
set regions [[odb::dbStringProperty_find [ord::get_db_block] logic_regions] getValue]
set row_channel [dict get $regions row_channel]
set core [[ord::get_db_block] getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
dict set regions west [list [lindex $core_box 0] [lindex $core_box 1] [lindex $row_channel 0] [lindex $row_channel 3]]
dict set regions east [list [lindex $row_channel 2] [lindex $core_box 1] [lindex $core_box 2] [lindex $row_channel 3]]
foreach {region columns rows} $spare_regions {
  spare_grid $region [dict get $regions $region] $columns $rows
}

# port buffers, the static scan mode input included
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$scan_mode_net getName]] \
  -buffer_name input_scan_mode -net_name net_scan_mode
repair_design

# setup repair at the slow corner
# repair_design strings the plane select's 512 loads on one buffer chain, which
# costs the switchover path about 130 ps; a few passes rebuild it as a tree
repair_timing -setup -max_passes 3 -skip_pin_swap

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage $build/4_place.odb
report_stage 4_place

# the fixed paths of the design
proc report_path {file title from to} {
  set channel [open $file a]
  puts $channel "\n$title"
  close $channel
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
}
set file $build/reports/4_place_paths.rpt
set channel [open $file w]
puts $channel "fixed paths at the slow corner, functional mode"
close $channel
set output_register [get_pins out_data*/D]
set fault_register [get_cells plane_fault_q*]
set held_payload [get_cells u_write_*.*held_payload*]
report_path $file "read, buffer macro to output register" [get_pins u_buffer_*/clk] $output_register
report_path $file "switchover, plane fault register to output register" $fault_register $output_register
report_path $file "switchover, plane fault register to active plane" $fault_register [get_pins u_playout.active*/D]
report_path $file "write, partition to held payload" [get_pins u_link*/cell_payload*] $held_payload
report_path $file "write, held payload to buffer macro" $held_payload [get_pins u_buffer_*/wd_in*]
