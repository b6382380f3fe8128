name,figure,value
psprx,bench_block_cycles,10
psprx,bench_mixed_block_cycles,10
psprx,bench_packet_cycles,38
psprx,bench_round_units,1
psprx,bench_six_short_block_cycles,10
psprx,bench_three_bank_block_cycles,14.71
psprx,cell_area_um2,9042.72
psprx,core_area_um2,35619
psprx,die_area_um2,37268.3
psprx,excepted_endpoints,8
psprx,exceptions,6
psprx,hold_slack_ns,0.008172
psprx,max_delays_ns,5.409
psprx,mixed_rate_ratio,0.932511
psprx,payload_block_cycles,5
psprx,period_ns,0.909
psprx,power_mw,55.2115
psprx,setup_slack_ns,0.012281
psprx,six_short_rate_ratio,0.884926
psprx,synth_cells,54916
psprx,timed_endpoints,39788
psprx,wire_length_um,410652
psprx_vt,bench_block_cycles,10
psprx_vt,bench_mixed_block_cycles,10
psprx_vt,bench_packet_cycles,38
psprx_vt,bench_round_units,1
psprx_vt,bench_six_short_block_cycles,10
psprx_vt,bench_three_bank_block_cycles,14.71
psprx_vt,cell_area_um2,9042.72
psprx_vt,core_area_um2,35619
psprx_vt,die_area_um2,37268.3
psprx_vt,excepted_endpoints,8
psprx_vt,exceptions,6
psprx_vt,hold_slack_ns,0.010633
psprx_vt,max_delays_ns,5.409
psprx_vt,mixed_rate_ratio,0.932511
psprx_vt,payload_block_cycles,5
psprx_vt,period_ns,0.909
psprx_vt,power_mw,54.775
psprx_vt,setup_slack_ns,0.010003
psprx_vt,six_short_rate_ratio,0.884926
psprx_vt,synth_cells,54916
psprx_vt,timed_endpoints,39788
psprx_vt,wire_length_um,410652
