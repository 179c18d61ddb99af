name,figure,value
oxeye_lsr,bench_flag_latency_cycles,8
oxeye_lsr,bench_replay_latency_cycles,5
oxeye_lsr,bench_rx_flits_per_cycle,4
oxeye_lsr,bench_tx_flits_per_cycle,4
oxeye_lsr,cell_area_um2,10945.9
oxeye_lsr,core_area_um2,47370.4
oxeye_lsr,die_area_um2,48372.4
oxeye_lsr,excepted_endpoints,3056
oxeye_lsr,exceptions,24
oxeye_lsr,hold_slack_ns,0.001301
oxeye_lsr,max_delays_ns,0.941176
oxeye_lsr,multicycles,3
oxeye_lsr,period_ns,0.941176
oxeye_lsr,power_mw,135.759
oxeye_lsr,rx_payload_gbps,544
oxeye_lsr,setup_slack_ns,0.004748
oxeye_lsr,synth_cells,55659
oxeye_lsr,timed_endpoints,125009
oxeye_lsr,tx_payload_gbps,544
oxeye_lsr,wire_length_um,790924
oxeye_lsr_eco,bench_flag_latency_cycles,8
oxeye_lsr_eco,bench_replay_latency_cycles,5
oxeye_lsr_eco,bench_rx_flits_per_cycle,4
oxeye_lsr_eco,bench_tx_flits_per_cycle,4
oxeye_lsr_eco,cell_area_um2,10632.4
oxeye_lsr_eco,core_area_um2,47370.4
oxeye_lsr_eco,die_area_um2,48372.4
oxeye_lsr_eco,excepted_endpoints,2984
oxeye_lsr_eco,exceptions,24
oxeye_lsr_eco,hold_slack_ns,0.001039
oxeye_lsr_eco,max_delays_ns,0.941176
oxeye_lsr_eco,multicycles,3
oxeye_lsr_eco,period_ns,0.941176
oxeye_lsr_eco,power_mw,134.507
oxeye_lsr_eco,rx_payload_gbps,544
oxeye_lsr_eco,setup_slack_ns,0.035497
oxeye_lsr_eco,synth_cells,53503
oxeye_lsr_eco,timed_endpoints,122857
oxeye_lsr_eco,tx_payload_gbps,544
oxeye_lsr_eco,wire_length_um,760883
