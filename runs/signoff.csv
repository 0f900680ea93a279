name,figure,value
palmas_smx,bench_busy_end_ns,2438.39
palmas_smx,bench_busy_start_ns,379.508
palmas_smx,bench_idle_end_ns,3651.45
palmas_smx,bench_idle_start_ns,2651.55
palmas_smx,bench_latency_cycles,23
palmas_smx,bench_scores_per_cycle,32
palmas_smx,cell_area_um2,4511.33
palmas_smx,core_area_um2,6876.51
palmas_smx,die_area_um2,117112
palmas_smx,excepted_endpoints,368
palmas_smx,exceptions,18
palmas_smx,hold_slack_ns,0.004725
palmas_smx,max_delays_ns,10.909
palmas_smx,period_ns,0.909
palmas_smx,power_mw,121.44
palmas_smx,setup_slack_ns,0.039069
palmas_smx,synth_cells,15406
palmas_smx,timed_endpoints,33768
palmas_smx,wire_length_um,540597
palmas_smx_1250,bench_busy_end_ns,2185.2
palmas_smx_1250,bench_busy_start_ns,373.2
palmas_smx_1250,bench_idle_end_ns,3264.8
palmas_smx_1250,bench_idle_start_ns,2384.8
palmas_smx_1250,bench_latency_cycles,23
palmas_smx_1250,bench_scores_per_cycle,32
palmas_smx_1250,cell_area_um2,4496.89
palmas_smx_1250,core_area_um2,6876.51
palmas_smx_1250,die_area_um2,117112
palmas_smx_1250,excepted_endpoints,372
palmas_smx_1250,exceptions,18
palmas_smx_1250,hold_slack_ns,0.00827
palmas_smx_1250,max_delays_ns,10.8
palmas_smx_1250,period_ns,0.8
palmas_smx_1250,power_mw,140.667
palmas_smx_1250,setup_slack_ns,0.004428
palmas_smx_1250,synth_cells,15439
palmas_smx_1250,timed_endpoints,33776
palmas_smx_1250,wire_length_um,540493
palmas_smx_leakage,bench_busy_end_ns,2438.39
palmas_smx_leakage,bench_busy_start_ns,379.508
palmas_smx_leakage,bench_idle_end_ns,3711.45
palmas_smx_leakage,bench_idle_start_ns,2711.55
palmas_smx_leakage,bench_latency_cycles,23
palmas_smx_leakage,bench_scores_per_cycle,32
palmas_smx_leakage,cell_area_um2,4516.4
palmas_smx_leakage,core_area_um2,6876.51
palmas_smx_leakage,die_area_um2,117112
palmas_smx_leakage,excepted_endpoints,372
palmas_smx_leakage,exceptions,18
palmas_smx_leakage,hold_slack_ns,0.006641
palmas_smx_leakage,max_delays_ns,10.909
palmas_smx_leakage,period_ns,0.909
palmas_smx_leakage,power_mw,119.778
palmas_smx_leakage,setup_slack_ns,0.026442
palmas_smx_leakage,synth_cells,15419
palmas_smx_leakage,timed_endpoints,33776
palmas_smx_leakage,wire_length_um,543476
palmas_smx_power,bench_busy_end_ns,2438.39
palmas_smx_power,bench_busy_start_ns,379.508
palmas_smx_power,bench_idle_end_ns,3711.45
palmas_smx_power,bench_idle_start_ns,2711.55
palmas_smx_power,bench_latency_cycles,23
palmas_smx_power,bench_scores_per_cycle,32
palmas_smx_power,cell_area_um2,4206.08
palmas_smx_power,core_area_um2,6876.51
palmas_smx_power,die_area_um2,117112
palmas_smx_power,excepted_endpoints,372
palmas_smx_power,exceptions,18
palmas_smx_power,hold_slack_ns,0.008812
palmas_smx_power,max_delays_ns,10.909
palmas_smx_power,period_ns,0.909
palmas_smx_power,power_mw,98.8713
palmas_smx_power,setup_slack_ns,0.013268
palmas_smx_power,spine_power_mw,12.3285
palmas_smx_power,synth_cells,15419
palmas_smx_power,timed_endpoints,33776
palmas_smx_power,wire_length_um,529561
smx_tile,bench_cycles,4025
smx_tile,cell_area_um2,3692.4
smx_tile,core_area_um2,5962.64
smx_tile,die_area_um2,6153.46
smx_tile,excepted_endpoints,0
smx_tile,exceptions,2
smx_tile,hold_slack_ns,0.010337
smx_tile,period_ns,0.909
smx_tile,power_mw,6.74626
smx_tile,setup_slack_ns,0.020612
smx_tile,synth_cells,22601
smx_tile,timed_endpoints,14408
smx_tile,wire_length_um,108743
smx_tile_1250,bench_cycles,4089
smx_tile_1250,cell_area_um2,3739.36
smx_tile_1250,core_area_um2,5962.64
smx_tile_1250,die_area_um2,6153.46
smx_tile_1250,excepted_endpoints,0
smx_tile_1250,exceptions,2
smx_tile_1250,hold_slack_ns,0.008306
smx_tile_1250,period_ns,0.8
smx_tile_1250,power_mw,7.83244
smx_tile_1250,setup_slack_ns,0.007453
smx_tile_1250,synth_cells,24086
smx_tile_1250,timed_endpoints,14408
smx_tile_1250,wire_length_um,115743
smx_tile_leakage,bench_cycles,4025
smx_tile_leakage,cell_area_um2,3692.4
smx_tile_leakage,core_area_um2,5962.64
smx_tile_leakage,die_area_um2,6153.46
smx_tile_leakage,excepted_endpoints,0
smx_tile_leakage,exceptions,2
smx_tile_leakage,hold_slack_ns,0.010658
smx_tile_leakage,period_ns,0.909
smx_tile_leakage,power_mw,6.66378
smx_tile_leakage,setup_slack_ns,0.017399
smx_tile_leakage,synth_cells,22601
smx_tile_leakage,timed_endpoints,14408
smx_tile_leakage,wire_length_um,108743
smx_tile_power,bench_cycles,4025
smx_tile_power,cell_area_um2,3530.27
smx_tile_power,core_area_um2,5962.64
smx_tile_power,die_area_um2,6153.46
smx_tile_power,excepted_endpoints,0
smx_tile_power,exceptions,2
smx_tile_power,hold_slack_ns,0.00862
smx_tile_power,period_ns,0.909
smx_tile_power,power_mw,5.40896
smx_tile_power,setup_slack_ns,0.01669
smx_tile_power,synth_cells,21405
smx_tile_power,timed_endpoints,13408
smx_tile_power,wire_length_um,103426
