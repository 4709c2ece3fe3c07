name,figure,value
balta_ibuf,bench_dispatch_uops_per_cycle,8
balta_ibuf,bench_fetch_to_dispatch_cycles,6
balta_ibuf,bench_pair_dispatch_uops_per_cycle,8
balta_ibuf,cell_area_um2,9285.94
balta_ibuf,core_area_um2,18885.8
balta_ibuf,die_area_um2,20197.5
balta_ibuf,excepted_endpoints,6728
balta_ibuf,exceptions,14
balta_ibuf,hold_slack_ns,0.015205
balta_ibuf,max_delays_ns,0.909
balta_ibuf,period_ns,0.909
balta_ibuf,power_mw,87.5775
balta_ibuf,setup_slack_ns,0.045912
balta_ibuf,synth_cells,54327
balta_ibuf,timed_endpoints,45406
balta_ibuf,wire_length_um,576208
balta_ibuf_1g2,bench_dispatch_uops_per_cycle,8
balta_ibuf_1g2,bench_fetch_to_dispatch_cycles,6
balta_ibuf_1g2,bench_full_read_dispatch_uops_per_cycle,8
balta_ibuf_1g2,bench_pair_dispatch_uops_per_cycle,8
balta_ibuf_1g2,cell_area_um2,9644.84
balta_ibuf_1g2,core_area_um2,18885.8
balta_ibuf_1g2,die_area_um2,20197.5
balta_ibuf_1g2,excepted_endpoints,6736
balta_ibuf_1g2,exceptions,14
balta_ibuf_1g2,hold_slack_ns,0.015234
balta_ibuf_1g2,max_delays_ns,0.833
balta_ibuf_1g2,period_ns,0.833
balta_ibuf_1g2,power_mw,89.8657
balta_ibuf_1g2,setup_slack_ns,0.015358
balta_ibuf_1g2,synth_cells,56441
balta_ibuf_1g2,timed_endpoints,45412
balta_ibuf_1g2,wire_length_um,582180
balta_ibuf_1g2_eco2,bench_dispatch_uops_per_cycle,8
balta_ibuf_1g2_eco2,bench_fetch_to_dispatch_cycles,6
balta_ibuf_1g2_eco2,bench_full_read_dispatch_uops_per_cycle,8
balta_ibuf_1g2_eco2,bench_pair_dispatch_uops_per_cycle,8
balta_ibuf_1g2_eco2,cell_area_um2,10026.5
balta_ibuf_1g2_eco2,core_area_um2,18885.8
balta_ibuf_1g2_eco2,die_area_um2,20197.5
balta_ibuf_1g2_eco2,excepted_endpoints,6744
balta_ibuf_1g2_eco2,exceptions,14
balta_ibuf_1g2_eco2,hold_slack_ns,0.015284
balta_ibuf_1g2_eco2,max_delays_ns,0.833
balta_ibuf_1g2_eco2,period_ns,0.833
balta_ibuf_1g2_eco2,power_mw,90.4819
balta_ibuf_1g2_eco2,setup_slack_ns,0.018082
balta_ibuf_1g2_eco2,synth_cells,54224
balta_ibuf_1g2_eco2,timed_endpoints,45552
balta_ibuf_1g2_eco2,wire_length_um,593526
balta_ibuf_1g2_eco3,bench_dispatch_uops_per_cycle,8
balta_ibuf_1g2_eco3,bench_fetch_to_dispatch_cycles,6
balta_ibuf_1g2_eco3,bench_full_read_dispatch_uops_per_cycle,8
balta_ibuf_1g2_eco3,bench_pair_dispatch_uops_per_cycle,8
balta_ibuf_1g2_eco3,cell_area_um2,10026.5
balta_ibuf_1g2_eco3,core_area_um2,18885.8
balta_ibuf_1g2_eco3,die_area_um2,20197.5
balta_ibuf_1g2_eco3,excepted_endpoints,6744
balta_ibuf_1g2_eco3,exceptions,14
balta_ibuf_1g2_eco3,hold_slack_ns,0.015284
balta_ibuf_1g2_eco3,max_delays_ns,0.833
balta_ibuf_1g2_eco3,period_ns,0.833
balta_ibuf_1g2_eco3,power_mw,90.4821
balta_ibuf_1g2_eco3,setup_slack_ns,0.01808
balta_ibuf_1g2_eco3,synth_cells,54203
balta_ibuf_1g2_eco3,timed_endpoints,45552
balta_ibuf_1g2_eco3,wire_length_um,593582
balta_ibuf_1g2_spare,bench_dispatch_uops_per_cycle,8
balta_ibuf_1g2_spare,bench_fetch_to_dispatch_cycles,6
balta_ibuf_1g2_spare,bench_full_read_dispatch_uops_per_cycle,8
balta_ibuf_1g2_spare,bench_pair_dispatch_uops_per_cycle,8
balta_ibuf_1g2_spare,cell_area_um2,10026.5
balta_ibuf_1g2_spare,core_area_um2,18885.8
balta_ibuf_1g2_spare,die_area_um2,20197.5
balta_ibuf_1g2_spare,excepted_endpoints,6736
balta_ibuf_1g2_spare,exceptions,14
balta_ibuf_1g2_spare,hold_slack_ns,0.015284
balta_ibuf_1g2_spare,max_delays_ns,0.833
balta_ibuf_1g2_spare,period_ns,0.833
balta_ibuf_1g2_spare,power_mw,90.4723
balta_ibuf_1g2_spare,setup_slack_ns,0.026112
balta_ibuf_1g2_spare,synth_cells,56441
balta_ibuf_1g2_spare,timed_endpoints,45548
balta_ibuf_1g2_spare,wire_length_um,591565
balta_ibuf_eco1,bench_dispatch_uops_per_cycle,8
balta_ibuf_eco1,bench_fetch_to_dispatch_cycles,6
balta_ibuf_eco1,bench_full_read_dispatch_uops_per_cycle,8
balta_ibuf_eco1,bench_pair_dispatch_uops_per_cycle,8
balta_ibuf_eco1,cell_area_um2,9292.26
balta_ibuf_eco1,core_area_um2,18885.8
balta_ibuf_eco1,die_area_um2,20197.5
balta_ibuf_eco1,excepted_endpoints,6736
balta_ibuf_eco1,exceptions,14
balta_ibuf_eco1,hold_slack_ns,0.013785
balta_ibuf_eco1,max_delays_ns,0.909
balta_ibuf_eco1,period_ns,0.909
balta_ibuf_eco1,power_mw,87.5951
balta_ibuf_eco1,setup_slack_ns,0.04562
balta_ibuf_eco1,synth_cells,54296
balta_ibuf_eco1,timed_endpoints,45412
balta_ibuf_eco1,wire_length_um,577267
