# south edge, phy word in bit order around the recovered clock in the middle
set lane_high [concat rx_lock\[1\] [bus rx_data 127 64]]
set lane_low [concat [bus rx_data 63 0] rx_lock\[0\]]
place_edge_pins south $lane_high 0.02 0.49
place_edge_pins south {rx_clk rx_rst_n} 0.49 0.51
place_edge_pins south $lane_low 0.51 0.98

# north edge, from the time of day and the cell header at the west end,
# through the payload in byte order around the core clock, to status and scan
set header [concat [bus tod 31 0] cell_ready cell_valid [bus cell_slot 6 0] [bus cell_seq 15 0] \
  [bus cell_send_time 31 0] [bus cell_arrival_time 31 0]]
set payload_high [bus cell_payload 511 256]
set payload_low [bus cell_payload 255 0]
set status {link_fault link_sync bad_crc_pulse drop_pulse overflow_pulse}
set scan [concat scan_mode scan_en [bus scan_in 3 0] [bus scan_out 3 0]]
place_edge_pins north [concat $header $payload_high] 0.02 0.49
place_edge_pins north {core_clk core_rst_n} 0.49 0.51
place_edge_pins north [concat $payload_low $status $scan] 0.51 0.98
