# Detector ports and derates

# Derate every path by 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit the fanout
# Sign-off holds every net of this kit to a fanout of 8, clock nets included.
set_max_fanout 8 [current_design]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Front-end bus in, west
set outside [at_mean_arrival $port_clock(pix)]
set_input_delay {*}$outside -max 4.5 [get_ports {fe_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_*}]

# Acquisition bus out, east
set_output_delay {*}$outside -max 5.0 [get_ports {acq_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {acq_*}]

# Result link, north
set outside [at_mean_arrival $port_clock(core)]
set_input_delay {*}$outside -max 2.6 [get_ports {res_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {res_ready}]
set_output_delay {*}$outside -max 2.9 [get_ports {res_data* res_valid res_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data* res_valid res_last}]

# Lens driver, south
set outside [at_mean_arrival $port_clock(lens)]
set_input_delay {*}$outside -max 8.0 [get_ports {lens_ack lens_phase*}]
set_input_delay {*}$outside -min 0.0 [get_ports {lens_ack lens_phase*}]
set_output_delay {*}$outside -max 9.0 [get_ports {lens_focus* lens_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {lens_focus* lens_valid}]

# Bound the asynchronous resets
# Each reset is asserted at any time and released through its own reset_sync, so only a bound on
# its wire to the synchronizer is timed, with no hold check. The mode's constraints give each
# bound (reset_bound) from the period of the clock that the synchronizer takes.
foreach {reset_domain reset_port} {core core_rst_n pix pix_rst_n lens lens_rst_n} {
    set_max_delay $reset_bound($reset_domain) -ignore_clock_latency -from [get_ports $reset_port]
    # An asynchronous reset has no hold check against any clock.
    set_false_path -hold -from [get_ports $reset_port]
}
