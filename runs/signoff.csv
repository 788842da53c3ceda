name,figure,value
wobble_detector,bench_loop_cycles,1160
wobble_detector,bench_pass_cycles,1024
wobble_detector,bench_round_gap_cycles,0
wobble_detector,cell_area_um2,2.56753e+06
wobble_detector,core_area_um2,5.24497e+06
wobble_detector,die_area_um2,5.53375e+06
wobble_detector,excepted_endpoints,616
wobble_detector,exceptions,18
wobble_detector,hold_slack_ns,0.026457
wobble_detector,max_delays_ns,6
wobble_detector,period_ns,6.45
wobble_detector,power_mw,87.4712
wobble_detector,setup_slack_ns,0.322107
wobble_detector,synth_cells,135150
wobble_detector,timed_endpoints,100219
wobble_detector,wire_length_um,8.84324e+06
