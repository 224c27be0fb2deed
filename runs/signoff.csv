name,figure,value
lamphun_gemm,bench_compute_cycles,1792
lamphun_gemm,cell_area_um2,7058.29
lamphun_gemm,core_area_um2,88180.8
lamphun_gemm,die_area_um2,88180.8
lamphun_gemm,excepted_endpoints,1264
lamphun_gemm,exceptions,20
lamphun_gemm,hold_slack_ns,0.004885
lamphun_gemm,max_delays_ns,0.937
lamphun_gemm,period_ns,0.937
lamphun_gemm,power_mw,144.622
lamphun_gemm,setup_slack_ns,0.092268
lamphun_gemm,synth_cells,34261
lamphun_gemm,timed_endpoints,56168
lamphun_gemm,wire_length_um,654102
lamphun_gemm_eco,bench_compute_cycles,1792
lamphun_gemm_eco,cell_area_um2,7065.34
lamphun_gemm_eco,core_area_um2,88180.8
lamphun_gemm_eco,die_area_um2,88180.8
lamphun_gemm_eco,excepted_endpoints,1280
lamphun_gemm_eco,exceptions,20
lamphun_gemm_eco,hold_slack_ns,0.004885
lamphun_gemm_eco,max_delays_ns,0.937
lamphun_gemm_eco,period_ns,0.937
lamphun_gemm_eco,power_mw,144.628
lamphun_gemm_eco,setup_slack_ns,0.0923
lamphun_gemm_eco,synth_cells,34262
lamphun_gemm_eco,timed_endpoints,56202
lamphun_gemm_eco,wire_length_um,654605
lamphun_tile,bench_compute_cycles,1792
lamphun_tile,cell_area_um2,2597.18
lamphun_tile,core_area_um2,4390.33
lamphun_tile,die_area_um2,4681.45
lamphun_tile,excepted_endpoints,0
lamphun_tile,exceptions,4
lamphun_tile,hold_slack_ns,0.017794
lamphun_tile,period_ns,0.937
lamphun_tile,power_mw,6.92259
lamphun_tile,setup_slack_ns,0.021855
lamphun_tile,synth_cells,16689
lamphun_tile,timed_endpoints,10088
lamphun_tile,wire_length_um,64294.3
