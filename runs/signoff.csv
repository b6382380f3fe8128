name,figure,value
psprx,bench_block_cycles,10
psprx,bench_mixed_block_cycles,14.833
psprx,bench_packet_cycles,38
psprx,bench_round_units,1
psprx,cell_area_um2,8605.74
psprx,core_area_um2,35619
psprx,die_area_um2,37268.3
psprx,excepted_endpoints,8
psprx,exceptions,6
psprx,hold_slack_ns,9.7e-05
psprx,max_delays_ns,5.409
psprx,payload_block_cycles,5
psprx,period_ns,0.909
psprx,power_mw,54.0065
psprx,setup_slack_ns,0.004567
psprx,synth_cells,50700
psprx,timed_endpoints,37088
psprx,wire_length_um,370160
