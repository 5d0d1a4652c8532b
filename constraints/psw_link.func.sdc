source /opt/signoff/sdc.tcl

set core_period 941.18
set rx_period 1204.58

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# recovered clock
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup [expr {0.03 * $rx_period}] [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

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

# functional mode
# scan_mode is static and low outside test, so the reset synchronizers act
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside test, so every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# south edge, phy word on rx_clk
set rx_inputs [get_ports {rx_data[*] rx_lock[*]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max [expr {0.40 * $rx_period}] $rx_inputs
set_input_delay {*}[at_mean_arrival rx_clk] -min 0 $rx_inputs

# north edge, cell port towards the plane buffer's write channel
# outputs keep 40% of the period inside, so that the top has 60% for up to
# 275 um of wire (about 170 ps) and its write channel
set cell_outputs [get_ports {cell_valid cell_payload[*] cell_slot[*] cell_seq[*] cell_send_time[*] cell_arrival_time[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.60 * $core_period}] $cell_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $cell_outputs

# cell_ready comes from a top register over the same wire and fans out to
# the whole holding register here, so the budget is split evenly
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.50 * $core_period}] [get_ports cell_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports cell_ready]

# tod leaves the top's pipeline register beside the partition and only
# loads the arrival time stamp, so the top keeps 60%
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.60 * $core_period}] [get_ports {tod[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {tod[*]}]

# north edge, status towards the playout and register units
set status_outputs [get_ports {link_fault link_sync bad_crc_pulse drop_pulse overflow_pulse}]
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.60 * $core_period}] $status_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $status_outputs

# scan ports stay on their chains' clocks, half a period each way
set rx_scan_ports [get_ports {scan_in[0] scan_in[1]}]
set core_scan_ports [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max [expr {0.50 * $rx_period}] $rx_scan_ports
set_input_delay {*}[at_mean_arrival rx_clk] -min 0 $rx_scan_ports
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.50 * $core_period}] $core_scan_ports
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_ports
set rx_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}[at_mean_arrival rx_clk] -max [expr {0.50 * $rx_period}] $rx_scan_outputs
set_output_delay {*}[at_mean_arrival rx_clk] -min 0 $rx_scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_outputs

# asynchronous resets
# each reset is asserted asynchronously and released through its domain's
# synchronizer, so only its delay to the synchronizer is bounded
set_input_delay {*}[at_mean_arrival rx_clk] 0 [get_ports rx_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n] $rx_period
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports rx_rst_n]
# bounded as the rx reset above, within one core period
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports core_rst_n]

# crossings
# rx to core carries the Gray write pointer, the flush acknowledge and busy
# flag, the heartbeat, the sync state and the overflow toggle into two-flop
# synchronizers, and FIFO words that the synchronized pointer qualifies, so
# each path gets one core period
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk] $core_period
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# core to rx carries the Gray read pointer and the flush request into
# two-flop synchronizers. The read pointer can step in every core cycle,
# and an rx sample reads a neighbouring code only while the skew between
# its bits stays below the time between two steps, so each path gets one
# core period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk] $core_period
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
