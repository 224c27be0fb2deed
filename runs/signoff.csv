name,figure,value
lamphun_gemm,bench_compute_cycles,1792
lamphun_gemm,cell_area_um2,7138
lamphun_gemm,core_area_um2,88180.8
lamphun_gemm,die_area_um2,88180.8
lamphun_gemm,excepted_endpoints,1280
lamphun_gemm,exceptions,20
lamphun_gemm,hold_slack_ns,0.004388
lamphun_gemm,max_delays_ns,1.77
lamphun_gemm,period_ns,0.937
lamphun_gemm,power_mw,146.061
lamphun_gemm,setup_slack_ns,0.159631
lamphun_gemm,synth_cells,34371
lamphun_gemm,timed_endpoints,56184
lamphun_gemm,wire_length_um,633537
lamphun_gemm_1200,bench_compute_cycles,1792
lamphun_gemm_1200,cell_area_um2,7138
lamphun_gemm_1200,core_area_um2,88180.8
lamphun_gemm_1200,die_area_um2,88180.8
lamphun_gemm_1200,excepted_endpoints,1280
lamphun_gemm_1200,exceptions,20
lamphun_gemm_1200,hold_slack_ns,0.004388
lamphun_gemm_1200,max_delays_ns,0.833
lamphun_gemm_1200,period_ns,0.833
lamphun_gemm_1200,power_mw,163.739
lamphun_gemm_1200,setup_slack_ns,0.055631
lamphun_gemm_1200,synth_cells,34371
lamphun_gemm_1200,timed_endpoints,56184
lamphun_gemm_1200,wire_length_um,633537
lamphun_tile,bench_compute_cycles,1792
lamphun_tile,cell_area_um2,2621.86
lamphun_tile,core_area_um2,4390.33
lamphun_tile,die_area_um2,4681.45
lamphun_tile,excepted_endpoints,0
lamphun_tile,exceptions,4
lamphun_tile,hold_slack_ns,0.018076
lamphun_tile,period_ns,0.937
lamphun_tile,power_mw,6.94127
lamphun_tile,setup_slack_ns,0.017987
lamphun_tile,synth_cells,16601
lamphun_tile,timed_endpoints,10148
lamphun_tile,wire_length_um,62265.2
lamphun_tile_1200,bench_compute_cycles,1792
lamphun_tile_1200,cell_area_um2,2621.86
lamphun_tile_1200,core_area_um2,4390.33
lamphun_tile_1200,die_area_um2,4681.45
lamphun_tile_1200,excepted_endpoints,0
lamphun_tile_1200,exceptions,4
lamphun_tile_1200,hold_slack_ns,0.018076
lamphun_tile_1200,period_ns,0.833
lamphun_tile_1200,power_mw,7.77795
lamphun_tile_1200,setup_slack_ns,0.017987
lamphun_tile_1200,synth_cells,16601
lamphun_tile_1200,timed_endpoints,10148
lamphun_tile_1200,wire_length_um,62265.2
