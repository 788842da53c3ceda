name,figure,value
wobble_detector,bench_loop_cycles,1516
wobble_detector,bench_pass_cycles,1408
wobble_detector,bench_round_gap_cycles,0
wobble_detector,cell_area_um2,2.16976e+06
wobble_detector,core_area_um2,4.47088e+06
wobble_detector,die_area_um2,4.73784e+06
wobble_detector,excepted_endpoints,604
wobble_detector,exceptions,18
wobble_detector,hold_slack_ns,0.073326
wobble_detector,max_delays_ns,34.643
wobble_detector,period_ns,5.714
wobble_detector,power_mw,64.0459
wobble_detector,setup_slack_ns,0.046373
wobble_detector,synth_cells,107543
wobble_detector,timed_endpoints,84382
wobble_detector,wire_length_um,7.82684e+06
