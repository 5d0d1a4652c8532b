source /opt/signoff/sdc.tcl

set core_period 941.18
set rx_period 1204.58
set reg_period 4000

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# recovered clocks, one for each link
foreach link {0 1 2 3} {
  create_clock -name rx${link}_clk -period $rx_period [get_ports rx${link}_clk]
  set_clock_uncertainty -setup [expr {0.03 * $rx_period}] [get_clocks rx${link}_clk]
  set_clock_uncertainty -hold 10 [get_clocks rx${link}_clk]
}

# register port clock
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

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

# functional mode
# the muxes at the tree roots pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# south edge, each link's phy word on its recovered clock
foreach link {0 1 2 3} {
  set rx_inputs [get_ports [list "rx${link}_data\[*\]" "rx${link}_lock\[*\]"]]
  set_input_delay {*}[at_mean_arrival rx${link}_clk] -max 480 $rx_inputs
  set_input_delay {*}[at_mean_arrival rx${link}_clk] -min 0 $rx_inputs
}

# north edge, output cell towards the mapper
set cell_outputs [get_ports {out_data[*] out_slot[*] out_rate_adj[*] out_valid}]
set_output_delay {*}[at_mean_arrival core_clk] -max 425 $cell_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $cell_outputs
set_input_delay {*}[at_mean_arrival core_clk] -max 470 [get_ports out_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports out_ready]

# west edge, plane faults and time of day
set west_inputs [get_ports {plane_fault[*] tod[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 520 $west_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $west_inputs

# east edge, register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}[at_mean_arrival reg_clk] -max 2000 $reg_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 $reg_inputs
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}[at_mean_arrival reg_clk] -max 2000 $reg_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0 $reg_outputs

# east edge, scan ports
# scan_en holds every scan flop on its functional input, so the chain ports
# carry no data in this mode and are only bounded, within one core period
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $core_period
# the chain inputs are not sampled in functional mode
set_false_path -hold -from [get_ports {scan_in[*]}]
# the chain outputs repeat register contents that the mapper never samples here
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $core_period
# outputs that nothing samples in functional mode have no hold relation
set_false_path -hold -to [get_ports {scan_out[*]}]

# asynchronous resets
# each reset is asserted asynchronously and released through its domain's
# synchronizer, so only its delay to the synchronizers is bounded, within one
# period of the fastest clock it reaches
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] $core_period
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# a link's rx reset passes the top straight to its partition's synchronizer
set_max_delay -ignore_clock_latency -from [get_ports {rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}] $rx_period
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]

# crossings
# reg to core carries the request and the reg reset into two-flop
# synchronizers, and the held address and write data that the synchronized
# request qualifies, so each path gets one core period
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_period
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# core to reg carries the acknowledge into a two-flop synchronizer and the
# read data that it qualifies, each within one core period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $core_period
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
