name,figure,value
recovery_engine,bench_cycles,21905
recovery_engine,bench_headers_per_cycle,1
recovery_engine,bench_verdict_latency_cycles,8
recovery_engine,cell_area_um2,3745.57
recovery_engine,core_area_um2,15216.5
recovery_engine,die_area_um2,16322.9
recovery_engine,excepted_endpoints,5068
recovery_engine,exceptions,16
recovery_engine,hold_slack_ns,0.014413
recovery_engine,max_delays_ns,1.176
recovery_engine,period_ns,1.176
recovery_engine,power_mw,35.2018
recovery_engine,setup_slack_ns,0.064206
recovery_engine,synth_cells,15188
recovery_engine,timed_endpoints,36840
recovery_engine,wire_length_um,223561
recovery_engine_1ghz,bench_cycles,22003
recovery_engine_1ghz,bench_headers_per_cycle,1
recovery_engine_1ghz,bench_verdict_latency_cycles,8
recovery_engine_1ghz,cell_area_um2,3747.19
recovery_engine_1ghz,core_area_um2,15216.5
recovery_engine_1ghz,die_area_um2,16322.9
recovery_engine_1ghz,excepted_endpoints,5068
recovery_engine_1ghz,exceptions,16
recovery_engine_1ghz,hold_slack_ns,0.01445
recovery_engine_1ghz,max_delays_ns,1
recovery_engine_1ghz,period_ns,1
recovery_engine_1ghz,power_mw,41.3226
recovery_engine_1ghz,setup_slack_ns,0.041226
recovery_engine_1ghz,synth_cells,15919
recovery_engine_1ghz,timed_endpoints,36872
recovery_engine_1ghz,wire_length_um,230395
recovery_engine_eco1,bench_cycles,21905
recovery_engine_eco1,bench_headers_per_cycle,1
recovery_engine_eco1,bench_verdict_latency_cycles,8
recovery_engine_eco1,cell_area_um2,3749.67
recovery_engine_eco1,core_area_um2,15216.5
recovery_engine_eco1,die_area_um2,16322.9
recovery_engine_eco1,excepted_endpoints,5068
recovery_engine_eco1,exceptions,16
recovery_engine_eco1,hold_slack_ns,0.013984
recovery_engine_eco1,max_delays_ns,1.176
recovery_engine_eco1,period_ns,1.176
recovery_engine_eco1,power_mw,35.209
recovery_engine_eco1,setup_slack_ns,0.056209
recovery_engine_eco1,synth_cells,15258
recovery_engine_eco1,timed_endpoints,36872
recovery_engine_eco1,wire_length_um,224025
recovery_engine_eco2,bench_cycles,21905
recovery_engine_eco2,bench_headers_per_cycle,1
recovery_engine_eco2,bench_verdict_latency_cycles,8
recovery_engine_eco2,cell_area_um2,3785.99
recovery_engine_eco2,core_area_um2,15216.5
recovery_engine_eco2,die_area_um2,16322.9
recovery_engine_eco2,excepted_endpoints,5080
recovery_engine_eco2,exceptions,16
recovery_engine_eco2,hold_slack_ns,0.014834
recovery_engine_eco2,max_delays_ns,1.176
recovery_engine_eco2,period_ns,1.176
recovery_engine_eco2,power_mw,35.2087
recovery_engine_eco2,setup_slack_ns,0.068281
recovery_engine_eco2,synth_cells,15261
recovery_engine_eco2,timed_endpoints,37028
recovery_engine_eco2,wire_length_um,223349
recovery_engine_eco3,bench_cycles,21905
recovery_engine_eco3,bench_headers_per_cycle,1
recovery_engine_eco3,bench_verdict_latency_cycles,8
recovery_engine_eco3,cell_area_um2,3785.99
recovery_engine_eco3,core_area_um2,15216.5
recovery_engine_eco3,die_area_um2,16322.9
recovery_engine_eco3,excepted_endpoints,5084
recovery_engine_eco3,exceptions,16
recovery_engine_eco3,hold_slack_ns,0.014834
recovery_engine_eco3,max_delays_ns,1.176
recovery_engine_eco3,period_ns,1.176
recovery_engine_eco3,power_mw,35.2098
recovery_engine_eco3,setup_slack_ns,0.070414
recovery_engine_eco3,synth_cells,15285
recovery_engine_eco3,timed_endpoints,37030
recovery_engine_eco3,wire_length_um,223420
recovery_engine_eco4,bench_cycles,21905
recovery_engine_eco4,bench_headers_per_cycle,1
recovery_engine_eco4,bench_verdict_latency_cycles,8
recovery_engine_eco4,cell_area_um2,3785.99
recovery_engine_eco4,core_area_um2,15216.5
recovery_engine_eco4,die_area_um2,16322.9
recovery_engine_eco4,excepted_endpoints,5080
recovery_engine_eco4,exceptions,16
recovery_engine_eco4,hold_slack_ns,0.014834
recovery_engine_eco4,max_delays_ns,1.176
recovery_engine_eco4,period_ns,1.176
recovery_engine_eco4,power_mw,35.2089
recovery_engine_eco4,setup_slack_ns,0.068073
recovery_engine_eco4,synth_cells,15245
recovery_engine_eco4,timed_endpoints,37028
recovery_engine_eco4,wire_length_um,223632
recovery_engine_lp,bench_cycles,21905
recovery_engine_lp,bench_headers_per_cycle,1
recovery_engine_lp,bench_verdict_latency_cycles,8
recovery_engine_lp,cell_area_um2,3601.55
recovery_engine_lp,core_area_um2,15216.5
recovery_engine_lp,die_area_um2,16322.9
recovery_engine_lp,excepted_endpoints,5068
recovery_engine_lp,exceptions,16
recovery_engine_lp,hold_slack_ns,0.007026
recovery_engine_lp,max_delays_ns,1.176
recovery_engine_lp,period_ns,1.176
recovery_engine_lp,power_mw,35.1421
recovery_engine_lp,setup_slack_ns,0.067966
recovery_engine_lp,synth_cells,15327
recovery_engine_lp,timed_endpoints,36872
recovery_engine_lp,wire_length_um,230562
recovery_engine_portrait,bench_cycles,21905
recovery_engine_portrait,bench_headers_per_cycle,1
recovery_engine_portrait,bench_verdict_latency_cycles,8
recovery_engine_portrait,cell_area_um2,3724.24
recovery_engine_portrait,core_area_um2,15219.2
recovery_engine_portrait,die_area_um2,16325.9
recovery_engine_portrait,excepted_endpoints,5080
recovery_engine_portrait,exceptions,16
recovery_engine_portrait,hold_slack_ns,0.014746
recovery_engine_portrait,max_delays_ns,1.176
recovery_engine_portrait,period_ns,1.176
recovery_engine_portrait,power_mw,35.1637
recovery_engine_portrait,setup_slack_ns,0.048166
recovery_engine_portrait,synth_cells,15178
recovery_engine_portrait,timed_endpoints,37024
recovery_engine_portrait,wire_length_um,210183
recovery_engine_spare,bench_cycles,21905
recovery_engine_spare,bench_headers_per_cycle,1
recovery_engine_spare,bench_verdict_latency_cycles,8
recovery_engine_spare,cell_area_um2,3785.99
recovery_engine_spare,core_area_um2,15216.5
recovery_engine_spare,die_area_um2,16322.9
recovery_engine_spare,excepted_endpoints,5068
recovery_engine_spare,exceptions,16
recovery_engine_spare,hold_slack_ns,0.014834
recovery_engine_spare,max_delays_ns,1.176
recovery_engine_spare,period_ns,1.176
recovery_engine_spare,power_mw,35.2073
recovery_engine_spare,setup_slack_ns,0.070701
recovery_engine_spare,synth_cells,15258
recovery_engine_spare,timed_endpoints,37024
recovery_engine_spare,wire_length_um,222426
recovery_engine_w128,bench_cycles,21905
recovery_engine_w128,bench_headers_per_cycle,1
recovery_engine_w128,bench_verdict_latency_cycles,8
recovery_engine_w128,cell_area_um2,4166.76
recovery_engine_w128,core_area_um2,17939.1
recovery_engine_w128,die_area_um2,19138.8
recovery_engine_w128,excepted_endpoints,5080
recovery_engine_w128,exceptions,16
recovery_engine_w128,hold_slack_ns,0.014174
recovery_engine_w128,max_delays_ns,1.176
recovery_engine_w128,period_ns,1.176
recovery_engine_w128,power_mw,47.2596
recovery_engine_w128,setup_slack_ns,0.066111
recovery_engine_w128,synth_cells,16762
recovery_engine_w128,timed_endpoints,39968
recovery_engine_w128,wire_length_um,267033
