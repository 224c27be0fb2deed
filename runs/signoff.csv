name,figure,value
lamphun_gemm,bench_compute_cycles,1792
lamphun_gemm,cell_area_um2,7099.5
lamphun_gemm,core_area_um2,88180.8
lamphun_gemm,die_area_um2,88180.8
lamphun_gemm,excepted_endpoints,1280
lamphun_gemm,exceptions,20
lamphun_gemm,hold_slack_ns,0.010058
lamphun_gemm,max_delays_ns,0.937
lamphun_gemm,period_ns,0.937
lamphun_gemm,power_mw,144.885
lamphun_gemm,setup_slack_ns,0.096618
lamphun_gemm,synth_cells,34275
lamphun_gemm,timed_endpoints,56202
lamphun_gemm,wire_length_um,663327
lamphun_gemm_eco,bench_compute_cycles,1792
lamphun_gemm_eco,cell_area_um2,7099.5
lamphun_gemm_eco,core_area_um2,88180.8
lamphun_gemm_eco,die_area_um2,88180.8
lamphun_gemm_eco,excepted_endpoints,1280
lamphun_gemm_eco,exceptions,20
lamphun_gemm_eco,hold_slack_ns,0.009907
lamphun_gemm_eco,max_delays_ns,0.937
lamphun_gemm_eco,period_ns,0.937
lamphun_gemm_eco,power_mw,144.886
lamphun_gemm_eco,setup_slack_ns,0.096618
lamphun_gemm_eco,synth_cells,34282
lamphun_gemm_eco,timed_endpoints,56202
lamphun_gemm_eco,wire_length_um,663468
lamphun_tile,bench_compute_cycles,1792
lamphun_tile,cell_area_um2,2609.94
lamphun_tile,core_area_um2,4390.33
lamphun_tile,die_area_um2,4681.45
lamphun_tile,excepted_endpoints,0
lamphun_tile,exceptions,4
lamphun_tile,hold_slack_ns,0.018755
lamphun_tile,period_ns,0.937
lamphun_tile,power_mw,6.92664
lamphun_tile,setup_slack_ns,0.023964
lamphun_tile,synth_cells,16689
lamphun_tile,timed_endpoints,10088
lamphun_tile,wire_length_um,63841.6
