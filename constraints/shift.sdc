# Detector, scan shift mode

# Hold the test controls on
# Case analysis puts scan_clk through every clock mux and selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan clock
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.60 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Time every interface on the scan clock
# Every domain runs on scan_clk, so each reset is bounded by its period less its setup
# uncertainty, as a crossing into that clock.
array set port_clock {core scan_clk pix scan_clk lens scan_clk}
set scan_bound [format %.3f [expr {20.0 - 0.60}]]
array set reset_bound [list core $scan_bound pix $scan_bound lens $scan_bound]
source [file join [file dirname [info script]] interfaces.sdc]

# Scan chains, south
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]
