name,figure,value
psprx,bench_block_cycles,10
psprx,bench_mixed_block_cycles,10
psprx,bench_packet_cycles,38
psprx,bench_round_units,1
psprx,bench_six_short_block_cycles,10
psprx,bench_three_bank_block_cycles,14.71
psprx,cell_area_um2,8973.13
psprx,core_area_um2,35619
psprx,die_area_um2,37268.3
psprx,excepted_endpoints,8
psprx,exceptions,6
psprx,hold_slack_ns,0.0004
psprx,max_delays_ns,5.409
psprx,mixed_rate_ratio,0.932511
psprx,payload_block_cycles,5
psprx,period_ns,0.909
psprx,power_mw,55.0911
psprx,setup_slack_ns,0.012689
psprx,six_short_rate_ratio,0.884926
psprx,synth_cells,54916
psprx,timed_endpoints,39788
psprx,wire_length_um,408960
