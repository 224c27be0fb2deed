name,figure,value
lamphun_gemm,bench_compute_cycles,1792
lamphun_gemm,cell_area_um2,6815.23
lamphun_gemm,core_area_um2,78363.4
lamphun_gemm,die_area_um2,78363.4
lamphun_gemm,excepted_endpoints,1224
lamphun_gemm,exceptions,20
lamphun_gemm,hold_slack_ns,0.011156
lamphun_gemm,max_delays_ns,0.937
lamphun_gemm,period_ns,0.937
lamphun_gemm,power_mw,120.542
lamphun_gemm,setup_slack_ns,0.110189
lamphun_gemm,synth_cells,30044
lamphun_gemm,timed_endpoints,50272
lamphun_gemm,wire_length_um,561264
lamphun_tile,bench_compute_cycles,1792
lamphun_tile,cell_area_um2,2165.79
lamphun_tile,core_area_um2,3836.29
lamphun_tile,die_area_um2,4108
lamphun_tile,excepted_endpoints,0
lamphun_tile,exceptions,4
lamphun_tile,hold_slack_ns,0.017858
lamphun_tile,period_ns,0.937
lamphun_tile,power_mw,5.84393
lamphun_tile,setup_slack_ns,0.027514
lamphun_tile,synth_cells,13625
lamphun_tile,timed_endpoints,8232
lamphun_tile,wire_length_um,50713.5
