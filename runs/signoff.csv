name,figure,value
malabor_gs,bench_clear_cycles,257
malabor_gs,bench_failed_senders_grant_cycles,2144
malabor_gs,bench_hdr_not_ready_cycles,438
malabor_gs,bench_idle_latency_cycles,6
malabor_gs,bench_internal_event_cycles,0
malabor_gs,bench_mpps,799.7
malabor_gs,bench_one_message_latency_cycles,6
malabor_gs,bench_one_message_mpps,830
malabor_gs,bench_one_sender_mpps,830
malabor_gs,bench_refill_walk_cycles,360
malabor_gs,bench_refill_walk_mpps,825.4
malabor_gs,bench_short_above_allowance_mpps,830
malabor_gs,bench_short_above_allowance_not_ready_cycles,0
malabor_gs,bench_short_messages_mpps,830
malabor_gs,bench_short_messages_not_ready_cycles,0
malabor_gs,bench_stall_cycles,415
malabor_gs,cell_area_um2,6530.89
malabor_gs,core_area_um2,45494.3
malabor_gs,die_area_um2,46656
malabor_gs,excepted_endpoints,0
malabor_gs,exceptions,2
malabor_gs,hold_slack_ns,0.012442
malabor_gs,period_ns,1.2048
malabor_gs,power_mw,103.201
malabor_gs,setup_slack_ns,0.083433
malabor_gs,synth_cells,34427
malabor_gs,timed_endpoints,43084
malabor_gs,wire_length_um,529114
malabor_gs_900,bench_clear_cycles,257
malabor_gs_900,bench_failed_senders_grant_cycles,2144
malabor_gs_900,bench_hdr_not_ready_cycles,440
malabor_gs_900,bench_idle_latency_cycles,6
malabor_gs_900,bench_internal_event_cycles,0
malabor_gs_900,bench_listed_last_grant_refill_cycles,6
malabor_gs_900,bench_mpps,867.3
malabor_gs_900,bench_one_message_latency_cycles,6
malabor_gs_900,bench_one_message_mpps,900
malabor_gs_900,bench_one_sender_mpps,900
malabor_gs_900,bench_rank7_churn_events_per_cycle,1
malabor_gs_900,bench_rank7_churn_mpps,900
malabor_gs_900,bench_rank7_churn_tail_events_per_cycle,1
malabor_gs_900,bench_rank7_churn_tail_mpps,900
malabor_gs_900,bench_rank7_incast_events_per_cycle,1
malabor_gs_900,bench_rank7_incast_evictions,1482
malabor_gs_900,bench_rank7_incast_internal_events,0
malabor_gs_900,bench_rank7_incast_mpps,900
malabor_gs_900,bench_rank7_incast_not_ready_cycles,0
malabor_gs_900,bench_rank7_incast_offered_cycles,3768
malabor_gs_900,bench_rank7_incast_refill_pauses,8
malabor_gs_900,bench_rank7_incast_stall_cycles,0
malabor_gs_900,bench_rank7_incast_wide_events_per_cycle,1
malabor_gs_900,bench_rank7_incast_wide_evictions,1483
malabor_gs_900,bench_rank7_incast_wide_internal_events,0
malabor_gs_900,bench_rank7_incast_wide_mpps,900
malabor_gs_900,bench_rank7_incast_wide_not_ready_cycles,0
malabor_gs_900,bench_rank7_incast_wide_offered_cycles,7536
malabor_gs_900,bench_rank7_incast_wide_refill_pauses,36
malabor_gs_900,bench_rank7_incast_wide_stall_cycles,0
malabor_gs_900,bench_rank7_pairs_events_per_cycle,1
malabor_gs_900,bench_rank7_pairs_mpps,900
malabor_gs_900,bench_rank7_rotation_4_events_per_cycle,1
malabor_gs_900,bench_rank7_rotation_4_mpps,900
malabor_gs_900,bench_rank7_rotation_5_events_per_cycle,1
malabor_gs_900,bench_rank7_rotation_5_mpps,900
malabor_gs_900,bench_rank7_rotation_events_per_cycle,1
malabor_gs_900,bench_rank7_rotation_mpps,900
malabor_gs_900,bench_rank7_small_keys_1500_events_per_cycle,1
malabor_gs_900,bench_rank7_small_keys_1500_evictions,24
malabor_gs_900,bench_rank7_small_keys_1500_internal_events,0
malabor_gs_900,bench_rank7_small_keys_1500_mpps,900
malabor_gs_900,bench_rank7_small_keys_1500_not_ready_cycles,0
malabor_gs_900,bench_rank7_small_keys_1500_offered_cycles,24
malabor_gs_900,bench_rank7_small_keys_1500_stall_cycles,0
malabor_gs_900,bench_rank7_small_keys_450_events_per_cycle,1
malabor_gs_900,bench_rank7_small_keys_450_evictions,9
malabor_gs_900,bench_rank7_small_keys_450_internal_events,0
malabor_gs_900,bench_rank7_small_keys_450_mpps,900
malabor_gs_900,bench_rank7_small_keys_450_not_ready_cycles,0
malabor_gs_900,bench_rank7_small_keys_450_offered_cycles,9
malabor_gs_900,bench_rank7_small_keys_450_stall_cycles,0
malabor_gs_900,bench_rank7_small_keys_supply_events_per_cycle,1
malabor_gs_900,bench_rank7_small_keys_supply_evictions,924
malabor_gs_900,bench_rank7_small_keys_supply_internal_events,0
malabor_gs_900,bench_rank7_small_keys_supply_mpps,900
malabor_gs_900,bench_rank7_small_keys_supply_not_ready_cycles,0
malabor_gs_900,bench_rank7_small_keys_supply_offered_cycles,1008
malabor_gs_900,bench_rank7_small_keys_supply_stall_cycles,0
malabor_gs_900,bench_rank7_small_turns_events_per_cycle,1
malabor_gs_900,bench_rank7_small_turns_evictions,924
malabor_gs_900,bench_rank7_small_turns_internal_events,0
malabor_gs_900,bench_rank7_small_turns_mpps,900
malabor_gs_900,bench_rank7_small_turns_not_ready_cycles,0
malabor_gs_900,bench_rank7_small_turns_offered_cycles,1092
malabor_gs_900,bench_rank7_small_turns_stall_cycles,0
malabor_gs_900,bench_rank7_turns_4_events_per_cycle,1
malabor_gs_900,bench_rank7_turns_4_evictions,3600
malabor_gs_900,bench_rank7_turns_4_internal_events,0
malabor_gs_900,bench_rank7_turns_4_mpps,900
malabor_gs_900,bench_rank7_turns_4_not_ready_cycles,0
malabor_gs_900,bench_rank7_turns_4_stall_cycles,0
malabor_gs_900,bench_rank7_turns_events_per_cycle,1
malabor_gs_900,bench_rank7_turns_evictions,2700
malabor_gs_900,bench_rank7_turns_internal_events,0
malabor_gs_900,bench_rank7_turns_mpps,900
malabor_gs_900,bench_rank7_turns_not_ready_cycles,0
malabor_gs_900,bench_rank7_turns_stall_cycles,0
malabor_gs_900,bench_rank7_turns_tail_events_per_cycle,1
malabor_gs_900,bench_rank7_turns_tail_evictions,2700
malabor_gs_900,bench_rank7_turns_tail_internal_events,0
malabor_gs_900,bench_rank7_turns_tail_mpps,900
malabor_gs_900,bench_rank7_turns_tail_not_ready_cycles,0
malabor_gs_900,bench_rank7_turns_tail_stall_cycles,0
malabor_gs_900,bench_refill_member_doubled_cases,0
malabor_gs_900,bench_refill_walk_cycles,260
malabor_gs_900,bench_refill_walk_inserts_cycles,1170
malabor_gs_900,bench_refill_walk_mpps,893.1
malabor_gs_900,bench_regrant_cap_cycles,36
malabor_gs_900,bench_short_above_allowance_mpps,900
malabor_gs_900,bench_short_above_allowance_not_ready_cycles,0
malabor_gs_900,bench_short_messages_mpps,900
malabor_gs_900,bench_short_messages_not_ready_cycles,0
malabor_gs_900,bench_stall_cycles,437
malabor_gs_900,cell_area_um2,6460.08
malabor_gs_900,cell_power_mw,14.6087
malabor_gs_900,core_area_um2,45494.3
malabor_gs_900,die_area_um2,46656
malabor_gs_900,excepted_endpoints,0
malabor_gs_900,exceptions,2
malabor_gs_900,hold_slack_ns,0.015669
malabor_gs_900,period_ns,1.1111
malabor_gs_900,power_mw,110.93
malabor_gs_900,setup_slack_ns,0.032987
malabor_gs_900,synth_cells,34410
malabor_gs_900,timed_endpoints,41824
malabor_gs_900,wire_length_um,522017
malabor_gs_900_2to1,bench_clear_cycles,257
malabor_gs_900_2to1,bench_failed_senders_grant_cycles,2144
malabor_gs_900_2to1,bench_hdr_not_ready_cycles,440
malabor_gs_900_2to1,bench_idle_latency_cycles,6
malabor_gs_900_2to1,bench_internal_event_cycles,0
malabor_gs_900_2to1,bench_listed_last_grant_refill_cycles,6
malabor_gs_900_2to1,bench_mpps,867.3
malabor_gs_900_2to1,bench_one_message_latency_cycles,6
malabor_gs_900_2to1,bench_one_message_mpps,900
malabor_gs_900_2to1,bench_one_sender_mpps,900
malabor_gs_900_2to1,bench_rank7_churn_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_churn_mpps,900
malabor_gs_900_2to1,bench_rank7_churn_tail_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_churn_tail_mpps,900
malabor_gs_900_2to1,bench_rank7_incast_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_incast_evictions,1482
malabor_gs_900_2to1,bench_rank7_incast_internal_events,0
malabor_gs_900_2to1,bench_rank7_incast_mpps,900
malabor_gs_900_2to1,bench_rank7_incast_not_ready_cycles,0
malabor_gs_900_2to1,bench_rank7_incast_offered_cycles,3768
malabor_gs_900_2to1,bench_rank7_incast_refill_pauses,8
malabor_gs_900_2to1,bench_rank7_incast_stall_cycles,0
malabor_gs_900_2to1,bench_rank7_incast_wide_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_incast_wide_evictions,1483
malabor_gs_900_2to1,bench_rank7_incast_wide_internal_events,0
malabor_gs_900_2to1,bench_rank7_incast_wide_mpps,900
malabor_gs_900_2to1,bench_rank7_incast_wide_not_ready_cycles,0
malabor_gs_900_2to1,bench_rank7_incast_wide_offered_cycles,7536
malabor_gs_900_2to1,bench_rank7_incast_wide_refill_pauses,36
malabor_gs_900_2to1,bench_rank7_incast_wide_stall_cycles,0
malabor_gs_900_2to1,bench_rank7_pairs_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_pairs_mpps,900
malabor_gs_900_2to1,bench_rank7_rotation_4_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_rotation_4_mpps,900
malabor_gs_900_2to1,bench_rank7_rotation_5_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_rotation_5_mpps,900
malabor_gs_900_2to1,bench_rank7_rotation_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_rotation_mpps,900
malabor_gs_900_2to1,bench_rank7_small_keys_1500_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_small_keys_1500_evictions,24
malabor_gs_900_2to1,bench_rank7_small_keys_1500_internal_events,0
malabor_gs_900_2to1,bench_rank7_small_keys_1500_mpps,900
malabor_gs_900_2to1,bench_rank7_small_keys_1500_not_ready_cycles,0
malabor_gs_900_2to1,bench_rank7_small_keys_1500_offered_cycles,24
malabor_gs_900_2to1,bench_rank7_small_keys_1500_stall_cycles,0
malabor_gs_900_2to1,bench_rank7_small_keys_450_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_small_keys_450_evictions,9
malabor_gs_900_2to1,bench_rank7_small_keys_450_internal_events,0
malabor_gs_900_2to1,bench_rank7_small_keys_450_mpps,900
malabor_gs_900_2to1,bench_rank7_small_keys_450_not_ready_cycles,0
malabor_gs_900_2to1,bench_rank7_small_keys_450_offered_cycles,9
malabor_gs_900_2to1,bench_rank7_small_keys_450_stall_cycles,0
malabor_gs_900_2to1,bench_rank7_small_keys_supply_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_small_keys_supply_evictions,924
malabor_gs_900_2to1,bench_rank7_small_keys_supply_internal_events,0
malabor_gs_900_2to1,bench_rank7_small_keys_supply_mpps,900
malabor_gs_900_2to1,bench_rank7_small_keys_supply_not_ready_cycles,0
malabor_gs_900_2to1,bench_rank7_small_keys_supply_offered_cycles,1008
malabor_gs_900_2to1,bench_rank7_small_keys_supply_stall_cycles,0
malabor_gs_900_2to1,bench_rank7_small_turns_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_small_turns_evictions,924
malabor_gs_900_2to1,bench_rank7_small_turns_internal_events,0
malabor_gs_900_2to1,bench_rank7_small_turns_mpps,900
malabor_gs_900_2to1,bench_rank7_small_turns_not_ready_cycles,0
malabor_gs_900_2to1,bench_rank7_small_turns_offered_cycles,1092
malabor_gs_900_2to1,bench_rank7_small_turns_stall_cycles,0
malabor_gs_900_2to1,bench_rank7_turns_4_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_turns_4_evictions,3600
malabor_gs_900_2to1,bench_rank7_turns_4_internal_events,0
malabor_gs_900_2to1,bench_rank7_turns_4_mpps,900
malabor_gs_900_2to1,bench_rank7_turns_4_not_ready_cycles,0
malabor_gs_900_2to1,bench_rank7_turns_4_stall_cycles,0
malabor_gs_900_2to1,bench_rank7_turns_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_turns_evictions,2700
malabor_gs_900_2to1,bench_rank7_turns_internal_events,0
malabor_gs_900_2to1,bench_rank7_turns_mpps,900
malabor_gs_900_2to1,bench_rank7_turns_not_ready_cycles,0
malabor_gs_900_2to1,bench_rank7_turns_stall_cycles,0
malabor_gs_900_2to1,bench_rank7_turns_tail_events_per_cycle,1
malabor_gs_900_2to1,bench_rank7_turns_tail_evictions,2700
malabor_gs_900_2to1,bench_rank7_turns_tail_internal_events,0
malabor_gs_900_2to1,bench_rank7_turns_tail_mpps,900
malabor_gs_900_2to1,bench_rank7_turns_tail_not_ready_cycles,0
malabor_gs_900_2to1,bench_rank7_turns_tail_stall_cycles,0
malabor_gs_900_2to1,bench_refill_member_doubled_cases,0
malabor_gs_900_2to1,bench_refill_walk_cycles,260
malabor_gs_900_2to1,bench_refill_walk_inserts_cycles,1170
malabor_gs_900_2to1,bench_refill_walk_mpps,893.1
malabor_gs_900_2to1,bench_regrant_cap_cycles,36
malabor_gs_900_2to1,bench_short_above_allowance_mpps,900
malabor_gs_900_2to1,bench_short_above_allowance_not_ready_cycles,0
malabor_gs_900_2to1,bench_short_messages_mpps,900
malabor_gs_900_2to1,bench_short_messages_not_ready_cycles,0
malabor_gs_900_2to1,bench_stall_cycles,437
malabor_gs_900_2to1,cell_area_um2,6331.09
malabor_gs_900_2to1,cell_power_mw,14.1503
malabor_gs_900_2to1,core_area_um2,45391.6
malabor_gs_900_2to1,die_area_um2,46376.1
malabor_gs_900_2to1,excepted_endpoints,0
malabor_gs_900_2to1,exceptions,2
malabor_gs_900_2to1,hold_slack_ns,0.008906
malabor_gs_900_2to1,period_ns,1.1111
malabor_gs_900_2to1,power_mw,110.454
malabor_gs_900_2to1,setup_slack_ns,0.032098
malabor_gs_900_2to1,synth_cells,34410
malabor_gs_900_2to1,timed_endpoints,41824
malabor_gs_900_2to1,wire_length_um,468009
malabor_gs_eco,bench_clear_cycles,257
malabor_gs_eco,bench_failed_senders_grant_cycles,2144
malabor_gs_eco,bench_hdr_not_ready_cycles,438
malabor_gs_eco,bench_idle_latency_cycles,6
malabor_gs_eco,bench_internal_event_cycles,0
malabor_gs_eco,bench_mpps,799.7
malabor_gs_eco,bench_one_message_latency_cycles,6
malabor_gs_eco,bench_one_message_mpps,830
malabor_gs_eco,bench_one_sender_mpps,830
malabor_gs_eco,bench_refill_walk_cycles,360
malabor_gs_eco,bench_refill_walk_mpps,825.4
malabor_gs_eco,bench_short_above_allowance_mpps,830
malabor_gs_eco,bench_short_above_allowance_not_ready_cycles,0
malabor_gs_eco,bench_short_messages_mpps,830
malabor_gs_eco,bench_short_messages_not_ready_cycles,0
malabor_gs_eco,bench_stall_cycles,415
malabor_gs_eco,cell_area_um2,6637.55
malabor_gs_eco,core_area_um2,45494.3
malabor_gs_eco,die_area_um2,46656
malabor_gs_eco,eco_moves_adds_removals_pct,3.39201
malabor_gs_eco,excepted_endpoints,0
malabor_gs_eco,exceptions,2
malabor_gs_eco,hold_slack_ns,0.012653
malabor_gs_eco,period_ns,1.2048
malabor_gs_eco,power_mw,103.523
malabor_gs_eco,setup_slack_ns,0.020659
malabor_gs_eco,synth_cells,34427
malabor_gs_eco,timed_endpoints,43084
malabor_gs_eco,wire_length_um,530531
malabor_gs_kit2,bench_clear_cycles,257
malabor_gs_kit2,bench_failed_senders_grant_cycles,2144
malabor_gs_kit2,bench_hdr_not_ready_cycles,438
malabor_gs_kit2,bench_idle_latency_cycles,6
malabor_gs_kit2,bench_internal_event_cycles,0
malabor_gs_kit2,bench_mpps,799.7
malabor_gs_kit2,bench_one_message_latency_cycles,6
malabor_gs_kit2,bench_one_message_mpps,830
malabor_gs_kit2,bench_one_sender_mpps,830
malabor_gs_kit2,bench_refill_walk_cycles,360
malabor_gs_kit2,bench_refill_walk_mpps,825.4
malabor_gs_kit2,bench_short_above_allowance_mpps,830
malabor_gs_kit2,bench_short_above_allowance_not_ready_cycles,0
malabor_gs_kit2,bench_short_messages_mpps,830
malabor_gs_kit2,bench_short_messages_not_ready_cycles,0
malabor_gs_kit2,bench_stall_cycles,415
malabor_gs_kit2,cell_area_um2,6466.29
malabor_gs_kit2,cell_power_mw,14.0463
malabor_gs_kit2,core_area_um2,45494.3
malabor_gs_kit2,die_area_um2,46656
malabor_gs_kit2,excepted_endpoints,0
malabor_gs_kit2,exceptions,2
malabor_gs_kit2,hold_slack_ns,0.008378
malabor_gs_kit2,period_ns,1.2048
malabor_gs_kit2,power_mw,103.017
malabor_gs_kit2,setup_slack_ns,0.038233
malabor_gs_kit2,synth_cells,34355
malabor_gs_kit2,timed_endpoints,43084
malabor_gs_kit2,wire_length_um,533328
malabor_gs_kit2_eco1,bench_clear_cycles,257
malabor_gs_kit2_eco1,bench_failed_senders_grant_cycles,2144
malabor_gs_kit2_eco1,bench_hdr_not_ready_cycles,440
malabor_gs_kit2_eco1,bench_idle_latency_cycles,6
malabor_gs_kit2_eco1,bench_internal_event_cycles,0
malabor_gs_kit2_eco1,bench_listed_last_grant_refill_cycles,6
malabor_gs_kit2_eco1,bench_mpps,799.9
malabor_gs_kit2_eco1,bench_one_message_latency_cycles,6
malabor_gs_kit2_eco1,bench_one_message_mpps,830
malabor_gs_kit2_eco1,bench_one_sender_mpps,830
malabor_gs_kit2_eco1,bench_rank7_churn_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_churn_mpps,830
malabor_gs_kit2_eco1,bench_rank7_churn_tail_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_churn_tail_mpps,830
malabor_gs_kit2_eco1,bench_rank7_incast_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_incast_evictions,1482
malabor_gs_kit2_eco1,bench_rank7_incast_internal_events,0
malabor_gs_kit2_eco1,bench_rank7_incast_mpps,830
malabor_gs_kit2_eco1,bench_rank7_incast_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_rank7_incast_offered_cycles,3768
malabor_gs_kit2_eco1,bench_rank7_incast_refill_pauses,8
malabor_gs_kit2_eco1,bench_rank7_incast_stall_cycles,0
malabor_gs_kit2_eco1,bench_rank7_incast_wide_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_incast_wide_evictions,1483
malabor_gs_kit2_eco1,bench_rank7_incast_wide_internal_events,0
malabor_gs_kit2_eco1,bench_rank7_incast_wide_mpps,830
malabor_gs_kit2_eco1,bench_rank7_incast_wide_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_rank7_incast_wide_offered_cycles,7536
malabor_gs_kit2_eco1,bench_rank7_incast_wide_refill_pauses,36
malabor_gs_kit2_eco1,bench_rank7_incast_wide_stall_cycles,0
malabor_gs_kit2_eco1,bench_rank7_pairs_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_pairs_mpps,830
malabor_gs_kit2_eco1,bench_rank7_rotation_4_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_rotation_4_mpps,830
malabor_gs_kit2_eco1,bench_rank7_rotation_5_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_rotation_5_mpps,830
malabor_gs_kit2_eco1,bench_rank7_rotation_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_rotation_mpps,830
malabor_gs_kit2_eco1,bench_rank7_small_keys_1500_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_small_keys_1500_evictions,24
malabor_gs_kit2_eco1,bench_rank7_small_keys_1500_internal_events,0
malabor_gs_kit2_eco1,bench_rank7_small_keys_1500_mpps,830
malabor_gs_kit2_eco1,bench_rank7_small_keys_1500_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_rank7_small_keys_1500_offered_cycles,24
malabor_gs_kit2_eco1,bench_rank7_small_keys_1500_stall_cycles,0
malabor_gs_kit2_eco1,bench_rank7_small_keys_450_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_small_keys_450_evictions,9
malabor_gs_kit2_eco1,bench_rank7_small_keys_450_internal_events,0
malabor_gs_kit2_eco1,bench_rank7_small_keys_450_mpps,830
malabor_gs_kit2_eco1,bench_rank7_small_keys_450_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_rank7_small_keys_450_offered_cycles,9
malabor_gs_kit2_eco1,bench_rank7_small_keys_450_stall_cycles,0
malabor_gs_kit2_eco1,bench_rank7_small_keys_supply_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_small_keys_supply_evictions,924
malabor_gs_kit2_eco1,bench_rank7_small_keys_supply_internal_events,0
malabor_gs_kit2_eco1,bench_rank7_small_keys_supply_mpps,830
malabor_gs_kit2_eco1,bench_rank7_small_keys_supply_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_rank7_small_keys_supply_offered_cycles,1008
malabor_gs_kit2_eco1,bench_rank7_small_keys_supply_stall_cycles,0
malabor_gs_kit2_eco1,bench_rank7_small_turns_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_small_turns_evictions,924
malabor_gs_kit2_eco1,bench_rank7_small_turns_internal_events,0
malabor_gs_kit2_eco1,bench_rank7_small_turns_mpps,830
malabor_gs_kit2_eco1,bench_rank7_small_turns_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_rank7_small_turns_offered_cycles,1092
malabor_gs_kit2_eco1,bench_rank7_small_turns_stall_cycles,0
malabor_gs_kit2_eco1,bench_rank7_turns_4_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_turns_4_evictions,3600
malabor_gs_kit2_eco1,bench_rank7_turns_4_internal_events,0
malabor_gs_kit2_eco1,bench_rank7_turns_4_mpps,830
malabor_gs_kit2_eco1,bench_rank7_turns_4_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_rank7_turns_4_stall_cycles,0
malabor_gs_kit2_eco1,bench_rank7_turns_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_turns_evictions,2700
malabor_gs_kit2_eco1,bench_rank7_turns_internal_events,0
malabor_gs_kit2_eco1,bench_rank7_turns_mpps,830
malabor_gs_kit2_eco1,bench_rank7_turns_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_rank7_turns_stall_cycles,0
malabor_gs_kit2_eco1,bench_rank7_turns_tail_events_per_cycle,1
malabor_gs_kit2_eco1,bench_rank7_turns_tail_evictions,2700
malabor_gs_kit2_eco1,bench_rank7_turns_tail_internal_events,0
malabor_gs_kit2_eco1,bench_rank7_turns_tail_mpps,830
malabor_gs_kit2_eco1,bench_rank7_turns_tail_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_rank7_turns_tail_stall_cycles,0
malabor_gs_kit2_eco1,bench_refill_member_doubled_cases,0
malabor_gs_kit2_eco1,bench_refill_walk_cycles,260
malabor_gs_kit2_eco1,bench_refill_walk_inserts_cycles,1170
malabor_gs_kit2_eco1,bench_refill_walk_mpps,823.6
malabor_gs_kit2_eco1,bench_regrant_cap_cycles,36
malabor_gs_kit2_eco1,bench_short_above_allowance_mpps,830
malabor_gs_kit2_eco1,bench_short_above_allowance_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_short_messages_mpps,830
malabor_gs_kit2_eco1,bench_short_messages_not_ready_cycles,0
malabor_gs_kit2_eco1,bench_stall_cycles,437
malabor_gs_kit2_eco1,cell_area_um2,6359.49
malabor_gs_kit2_eco1,cell_power_mw,13.3509
malabor_gs_kit2_eco1,core_area_um2,45494.3
malabor_gs_kit2_eco1,die_area_um2,46656
malabor_gs_kit2_eco1,excepted_endpoints,0
malabor_gs_kit2_eco1,exceptions,2
malabor_gs_kit2_eco1,hold_slack_ns,0.010017
malabor_gs_kit2_eco1,period_ns,1.2048
malabor_gs_kit2_eco1,power_mw,102.324
malabor_gs_kit2_eco1,setup_slack_ns,0.048284
malabor_gs_kit2_eco1,synth_cells,34395
malabor_gs_kit2_eco1,timed_endpoints,41824
malabor_gs_kit2_eco1,wire_length_um,521058
