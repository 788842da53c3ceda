# Detector, functional mode

# Hold the test controls off
# Case analysis keeps scan_clk out of every clock mux and the scan inputs of the flops unused.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name core_clk -period 6.45 [get_ports core_clk]
set_clock_uncertainty -setup 0.194 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Pixel clock
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.30 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# Lens clock
create_clock -name lens_clk -period 20.0 [get_ports lens_clk]
set_clock_uncertainty -setup 0.60 [get_clocks lens_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lens_clk]

# Time each interface on its own clock
array set port_clock {core core_clk pix pix_clk lens lens_clk}
source [file join [file dirname [info script]] interfaces.sdc]

# Bound the scan pins
# The scan pins move only in shift mode, so here they are static pins treated like asynchronous
# ones: each path keeps a 6.0 ns bound and has no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {scan_in*}]
set_false_path -hold -from [get_ports {scan_in*}]
set_max_delay 6.0 -ignore_clock_latency -to [get_ports {scan_out*}]
set_false_path -hold -to [get_ports {scan_out*}]

# Crossings
# Every crossing enters a synchronizer or carries held data behind a synchronized signal, so each
# is bounded at 6.0 ns from launch to capture, with no hold check against the unrelated clock.

# Bound every path into a synchronizer's first stage, the pointers and resets included
set_max_delay 6.0 -ignore_clock_latency -to [get_pins {*first_stage*/D}]
set_false_path -hold -to [get_pins {*first_stage*/D}]

# Bound the FIFO words, read only behind the synchronized write pointer
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_strip_fifo.entry*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_strip_fifo.entry*}] -to [get_clocks core_clk]

# Bound the focus word, held while its request crosses to the lens side
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_lens_port.hold_word*}] -to [get_clocks lens_clk]
set_false_path -hold -from [get_cells {u_lens_port.hold_word*}] -to [get_clocks lens_clk]

# Bound the phase marker, held while its toggle crosses to the core side
set_max_delay 6.0 -ignore_clock_latency -from [get_cells {u_lens_port.phase_held*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_lens_port.phase_held*}] -to [get_clocks core_clk]
