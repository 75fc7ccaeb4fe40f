name,figure,value
binarizer-base,bench_ctx_mbins_per_s,1800.2
binarizer-base,bench_cycles,79599
binarizer-base,bench_phase2_from_ns,23586
binarizer-base,bench_phase2_to_ns,88442.8
binarizer-base,cell_area_um2,8585.26
binarizer-base,core_area_um2,35995.9
binarizer-base,die_area_um2,36872.8
binarizer-base,excepted_endpoints,4
binarizer-base,exceptions,6
binarizer-base,hold_slack_ns,0.007962
binarizer-base,max_delays_ns,0.5
binarizer-base,period_ns,1.111
binarizer-base,power_mw,97.4466
binarizer-base,setup_slack_ns,0.056791
binarizer-base,synth_cells,41462
binarizer-base,timed_endpoints,49128
binarizer-base,wire_length_um,631810
binarizer-final,bench_ctx_mbins_per_s,1800.2
binarizer-final,bench_cycles,76502
binarizer-final,bench_phase2_from_ns,23586
binarizer-final,bench_phase2_to_ns,85002.1
binarizer-final,cell_area_um2,8807.31
binarizer-final,core_area_um2,35995.9
binarizer-final,die_area_um2,36872.8
binarizer-final,excepted_endpoints,4
binarizer-final,exceptions,6
binarizer-final,hold_slack_ns,0.006606
binarizer-final,max_delays_ns,0.5
binarizer-final,period_ns,1.111
binarizer-final,power_mw,97.9786
binarizer-final,setup_slack_ns,0.050663
binarizer-final,synth_cells,44457
binarizer-final,timed_endpoints,50332
binarizer-final,wire_length_um,634991
binarizer-final_metal,bench_ctx_mbins_per_s,1800.2
binarizer-final_metal,bench_cycles,76502
binarizer-final_metal,bench_phase2_from_ns,23586
binarizer-final_metal,bench_phase2_to_ns,85002.1
binarizer-final_metal,cell_area_um2,8807.31
binarizer-final_metal,core_area_um2,35995.9
binarizer-final_metal,die_area_um2,36872.8
binarizer-final_metal,excepted_endpoints,4
binarizer-final_metal,exceptions,6
binarizer-final_metal,hold_slack_ns,0.006607
binarizer-final_metal,max_delays_ns,0.5
binarizer-final_metal,period_ns,1.111
binarizer-final_metal,power_mw,97.9799
binarizer-final_metal,setup_slack_ns,0.050663
binarizer-final_metal,synth_cells,44249
binarizer-final_metal,timed_endpoints,50334
binarizer-final_metal,wire_length_um,635601
