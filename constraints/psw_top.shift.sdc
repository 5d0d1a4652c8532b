source /opt/signoff/sdc.tcl

set scan_period 10000

# scan clock, which the muxes at the tree roots pass to every tree
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock-path transition
# the sign-off command's 60 ps at the register clock pins at TT, held at every
# pin of every tree and at every corner, so the slow corner binds
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have a typical view only, so their own delays are derated by 10%
set srams [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# shift mode
# the muxes at the tree roots pass scan_clk
set_case_analysis 1 [get_ports scan_mode]
# scan flops take their chain inputs
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every data port at half the scan period
set data_inputs [get_ports {rx*_data[*] rx*_lock[*] out_ready plane_fault[*] tod[*] reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max [expr {0.50 * $scan_period}] $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $data_inputs
set data_outputs [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -max [expr {0.50 * $scan_period}] $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $data_outputs

# asynchronous resets
# the resets reach only the synchronizers, which scan_mode overrides, so only
# their delay is bounded, within one scan period
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}] $scan_period
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]

# synchronizers
# scan_en holds every flip-flop on its chain input, so a synchronizer's first
# stage never samples its functional input from the other domain in this
# mode; that input is bounded as a crossing in the functional mode
set_false_path -hold -to [get_pins *sync_stage1*/D]
