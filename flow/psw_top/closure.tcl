# clock tree
set memory_masters $sram_masters
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_cluster_size 10
set cts_cluster_diameter 30

# trunk, taps, groups and the delay stages that balance them
set tree_trunk_buffer BUFx16f_ASAP7_75t_SL
set tree_tap_buffer BUFx12_ASAP7_75t_SL
set tree_group_buffer BUFx8_ASAP7_75t_SL
set tree_delay_buffer BUFx4_ASAP7_75t_SL
set tree_balance_tolerance 11.0

# In shift each partition's rx registers are held from 3 to 26 ps after its
# own core registers (pin arrival plus the view's clock latency). Earlier rx
# registers cost hold on the partition's rx to core paths, and aligning the
# pins instead put the rx registers some 95 ps after the core mean, over the
# 100 ps scan clock skew. The window is wider than one delay buffer, so the
# rounds settle in it.
set tree_shift_window {3.0 26.0}

# a regfile's two clock pins load its buffer with 50 fF
set tree_memory_buffer BUFx16f_ASAP7_75t_SL

# a recovered mux drives its partition's 5.3 fF clock pin directly
set tree_mux_cell AO22x2_ASAP7_75t_SL

# Long clock wires get repeaters 55 um apart at most, which keeps the slew
# within about 50 ps at the slow corner on the global routes, where some
# wires of the row channel detour. Heads more than 30 um from their tap get
# repeaters of their own, the last one 8 um short of the head, and so do
# leaf tree sinks more than 45 um from their driver.
set tree_repeater_buffer BUFx12_ASAP7_75t_SL
set tree_repeater_distance 55.0
set tree_feed_distance 30.0
set tree_feed_end 8.0
set tree_leaf_reach 45.0

# The router takes the top's long clock wires down to M4 and M5. On top-020
# an M5 estimate of the worst clock pins came within a quarter of their
# routed slews, where the M7 one read them 25 to 45 % low, so the tree is
# built on M5.
set cts_clock_wire_layer M5

# the memories' clock buffers stand in the pin channels beside 84 um macros,
# and one that lands on a macro must reach the row beyond it
set cts_legalize_rows 320
set hold_margin 8
set hold_buffer_percent 30

# routing; the global route stage ends with a full global route, so that
# the tree's nets above the leaves keep the clock layers (flow/global_route.tcl)
set route_final_full 1
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# the memories' 50 ps hold on their inputs and the phy word's hold into the
# partitions' input stage take delay cells rather than chains of buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
