name,figure,value
wobble_detector,bench_loop_cycles,1516
wobble_detector,bench_pass_cycles,1408
wobble_detector,bench_round_gap_cycles,0
wobble_detector,cell_area_um2,2.16359e+06
wobble_detector,core_area_um2,4.47088e+06
wobble_detector,die_area_um2,4.73784e+06
wobble_detector,excepted_endpoints,612
wobble_detector,exceptions,18
wobble_detector,hold_slack_ns,0.054291
wobble_detector,max_delays_ns,34.643
wobble_detector,period_ns,5.714
wobble_detector,power_mw,63.13
wobble_detector,setup_slack_ns,0.056974
wobble_detector,synth_cells,106609
wobble_detector,timed_endpoints,85296
wobble_detector,wire_length_um,7.9177e+06
