source flow/setup.tcl
source flow/scan.tcl
source flow/report.tcl

load_stage $build/3_pdn.odb

# the scan enable stays free in the flow, so that shift paths are timed and
# its net is buffered like any other
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# global placement, timed at the slow corner
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains by placement
scan_stitch $scan_chains $scan_cell $build/4_scan_chains.txt

# spare cells, after the chains so that no chain takes a spare flop
source flow/spares.tcl
foreach {region box columns rows} $spare_regions {
  spare_grid $region $box $columns $rows
}

# port buffers; buffer_ports passes over inputs under case analysis, so
# scan_mode gets its buffer by name
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$scan_mode_net getName]] \
  -buffer_name input_scan_mode -net_name net_scan_mode
repair_design
save_stage $build/4_1_repaired.odb

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage $build/4_place.odb
report_stage 4_place
