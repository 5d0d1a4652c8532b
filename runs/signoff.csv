name,figure,value
psw_link,bench_link_cells,2334
psw_link,cell_area_um2,2686.26
psw_link,core_area_um2,4173.23
psw_link,die_area_um2,4492.71
psw_link,excepted_endpoints,332
psw_link,exceptions,15
psw_link,hold_slack_ns,0.007604
psw_link,max_delays_ns,12.1458
psw_link,period_ns,0.94118
psw_link,power_mw,8.95827
psw_link,setup_slack_ns,0.025923
psw_link,synth_cells,12314
psw_link,timed_endpoints,17986
psw_link,wire_length_um,90700.3
psw_top,bench_acquire_outside_link0,0
psw_top,bench_acquire_outside_link1,0
psw_top,bench_acquire_outside_link2,0
psw_top,bench_acquire_outside_link3,0
psw_top,bench_acquisition_bound_ns,2829
psw_top,bench_acquisition_ns,1480
psw_top,bench_acquisition_slips_0,0
psw_top,bench_acquisition_slips_1,0
psw_top,bench_acquisition_slips_2,0
psw_top,bench_acquisition_slips_plane_b,27
psw_top,bench_cells,9459
psw_top,bench_cycles_per_kcell,3410
psw_top,bench_latency_a,314
psw_top,bench_latency_b,513
psw_top,bench_link_and_plane_outside_link0,0
psw_top,bench_link_and_plane_outside_link1,0
psw_top,bench_link_and_plane_outside_link2,0
psw_top,bench_link_and_plane_outside_link3,0
psw_top,bench_link_and_plane_slips,645
psw_top,bench_link_and_plane_switches,65
psw_top,bench_link_fault_cell_plane,0
psw_top,bench_links_outside_link0,0
psw_top,bench_links_outside_link1,0
psw_top,bench_links_outside_link2,0
psw_top,bench_links_outside_link3,0
psw_top,bench_links_slips,0
psw_top,bench_links_switches,72
psw_top,bench_local_write_ack_cycles,6
psw_top,bench_lone_plane_rate_peak,2384
psw_top,bench_lone_plane_slips,0
psw_top,bench_long_stalls_outside_link0,77
psw_top,bench_long_stalls_outside_link1,74
psw_top,bench_long_stalls_outside_link2,77
psw_top,bench_long_stalls_outside_link3,74
psw_top,bench_long_stalls_skipped,302
psw_top,bench_long_stalls_slips,39
psw_top,bench_long_stalls_switches,0
psw_top,bench_paused_latency_margin_high,4
psw_top,bench_paused_latency_margin_low,3
psw_top,bench_plane_a_cells,9459
psw_top,bench_plane_b_cells,0
psw_top,bench_random_stalls_outside_link0,0
psw_top,bench_random_stalls_outside_link1,0
psw_top,bench_random_stalls_outside_link2,0
psw_top,bench_random_stalls_outside_link3,0
psw_top,bench_random_stalls_slips,0
psw_top,bench_random_stalls_switches,0
psw_top,bench_rate_adj_mean,156
psw_top,bench_rate_step_both_planes_target1,2731
psw_top,bench_rate_step_both_planes_target2,607
psw_top,bench_rate_step_plane_a_alone_target1,2737
psw_top,bench_rate_step_plane_a_alone_target2,722
psw_top,bench_rate_step_plane_b_alone_target1,2820
psw_top,bench_rate_step_plane_b_alone_target2,722
psw_top,bench_reacquired_at,15
psw_top,bench_reg_reset_ack_cycle,11
psw_top,bench_reverts_to_plane0,0
psw_top,bench_reverts_to_plane1,0
psw_top,bench_skipped_sequences,0
psw_top,bench_skipped_with_both_copies_at_risk,0
psw_top,bench_slot0_high_a_ahead,3
psw_top,bench_slot0_high_b_ahead,0
psw_top,bench_slot0_present_a,3
psw_top,bench_slot0_present_b,1
psw_top,bench_slot32_high_a_ahead,2
psw_top,bench_slot32_high_b_ahead,0
psw_top,bench_slot32_present_a,3
psw_top,bench_slot32_present_b,2
psw_top,bench_slot64_high_a_ahead,2
psw_top,bench_slot64_high_b_ahead,1
psw_top,bench_slot64_present_a,4
psw_top,bench_slot64_present_b,2
psw_top,bench_slot96_high_a_ahead,3
psw_top,bench_slot96_high_b_ahead,1
psw_top,bench_slot96_present_a,4
psw_top,bench_slot96_present_b,1
psw_top,bench_slot_status_write_ack_cycles,5
psw_top,bench_stale_plane_rate_peak,668
psw_top,bench_step_back_turns,15
psw_top,bench_switch_to_a_outside_link0,0
psw_top,bench_switch_to_a_outside_link1,0
psw_top,bench_switch_to_a_outside_link2,0
psw_top,bench_switch_to_a_outside_link3,0
psw_top,bench_switch_to_a_slips,0
psw_top,bench_switch_to_a_switches,1
psw_top,bench_switch_to_b_outside_link0,0
psw_top,bench_switch_to_b_outside_link1,0
psw_top,bench_switch_to_b_outside_link2,0
psw_top,bench_switch_to_b_outside_link3,0
psw_top,bench_switch_to_b_slips,0
psw_top,bench_switch_to_b_switches,1
psw_top,bench_switchover_latest_faulted_edge,3
psw_top,bench_switchover_outside_link0,0
psw_top,bench_switchover_outside_link1,0
psw_top,bench_switchover_outside_link2,0
psw_top,bench_switchover_outside_link3,0
psw_top,bench_switchover_slips,0
psw_top,bench_switchover_switches,12
psw_top,bench_workload_outside_link0,0
psw_top,bench_workload_outside_link1,0
psw_top,bench_workload_outside_link2,0
psw_top,bench_workload_outside_link3,0
psw_top,bench_workload_slips,0
psw_top,bench_workload_switches,0
psw_top,bench_wrapped_latency_a,44749
psw_top,bench_wrapped_latency_b,44949
psw_top,cell_area_um2,4954.5
psw_top,core_area_um2,73231.3
psw_top,die_area_um2,74588.9
psw_top,excepted_endpoints,277
psw_top,exceptions,19
psw_top,hold_slack_ns,0.005377
psw_top,max_delays_ns,12.1458
psw_top,period_ns,0.94118
psw_top,power_mw,183.493
psw_top,setup_slack_ns,0.007869
psw_top,synth_cells,26123
psw_top,timed_endpoints,27920
psw_top,wire_length_um,715569
