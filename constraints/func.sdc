# Detector, functional mode

# Hold the test controls off
# Case analysis keeps scan_clk out of every clock mux and the scan inputs of the flops unused.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clocks
# core_clk runs at the 175 MHz speed grade. Each setup uncertainty is 3% of the period, and each
# hold uncertainty 50 ps.
array set clock_period {core_clk 5.714 pix_clk 10.0 lens_clk 20.0}
array set clock_setup {core_clk 0.171 pix_clk 0.30 lens_clk 0.60}
foreach clock {core_clk pix_clk lens_clk} {
    create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
    set_clock_uncertainty -setup $clock_setup($clock) [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# Bounds of the crossings, from the periods
# A path that crosses between two clocks, or from an asynchronous input, is bounded by the period
# of the faster clock that it touches, less that clock's setup uncertainty. The bits of a Gray
# pointer or a held word then settle within less than one period of the faster clock, so the
# capturing side never samples two steps of a pointer, or a word and its change, in one edge.
# The bound also leaves each synchronizer's first stage a full period of its own clock.
proc crossing_bound {args} {
    global clock_period clock_setup
    set fastest [lindex $args 0]
    foreach clock $args {
        if {$clock_period($clock) < $clock_period($fastest)} {
            set fastest $clock
        }
    }
    return [format %.3f [expr {$clock_period($fastest) - $clock_setup($fastest)}]]
}

# Time each interface on its own clock
array set port_clock {core core_clk pix pix_clk lens lens_clk}
array set reset_bound [list core [crossing_bound core_clk] pix [crossing_bound pix_clk] \
    lens [crossing_bound lens_clk]]
source [file join [file dirname [info script]] interfaces.sdc]

# Bound the scan pins
# The scan pins move only in shift mode, so here they are static pins treated like asynchronous
# ones: each path is bounded as a crossing into the core clock, the fastest clock that their
# flops take, and has no hold check.
set scan_bound [crossing_bound core_clk]
set_max_delay $scan_bound -ignore_clock_latency -from [get_ports {scan_in*}]
set_false_path -hold -from [get_ports {scan_in*}]
set_max_delay $scan_bound -ignore_clock_latency -to [get_ports {scan_out*}]
set_false_path -hold -to [get_ports {scan_out*}]

# Crossings
# Every crossing enters a synchronizer or carries held data behind a synchronized signal, so each
# is bounded from launch to capture as above, with no hold check against the unrelated clock.
# Each pair of domains touches the core clock, so every bound here is that of core_clk.

# Bound every path into a synchronizer's first stage, the pointers and resets included
# The first stages sit in the core, pixel and lens domains alike; the pixel and lens stages take
# the core domain's pointers and requests, so the core clock sets their bound too.
set sync_bound [crossing_bound core_clk pix_clk lens_clk]
set_max_delay $sync_bound -ignore_clock_latency -to [get_pins {*first_stage*/D}]
set_false_path -hold -to [get_pins {*first_stage*/D}]

# Bound the FIFO words, read only behind the synchronized write pointer (pix_clk to core_clk)
set_max_delay [crossing_bound pix_clk core_clk] -ignore_clock_latency -from [get_cells {u_strip_fifo.entry*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_strip_fifo.entry*}] -to [get_clocks core_clk]

# Bound the focus word, held while its request crosses to the lens side (core_clk to lens_clk)
set_max_delay [crossing_bound core_clk lens_clk] -ignore_clock_latency -from [get_cells {u_lens_port.hold_word*}] -to [get_clocks lens_clk]
set_false_path -hold -from [get_cells {u_lens_port.hold_word*}] -to [get_clocks lens_clk]

# Bound the phase marker, held while its toggle crosses to the core side (lens_clk to core_clk)
set_max_delay [crossing_bound lens_clk core_clk] -ignore_clock_latency -from [get_cells {u_lens_port.phase_held*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_lens_port.phase_held*}] -to [get_clocks core_clk]
