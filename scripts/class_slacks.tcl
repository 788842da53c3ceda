# Worst setup slack of each path class of the speed grade, on the hand-off views
#
# The classes are those that failed or came near at the first 175 MHz placement, together with
# the two that limited release 1.1 (the peak search's compare and a lane's accumulate). Each is
# named by its start and end pins. The views are read at the slow corner in functional mode
# with the hand-off parasitics at maximum RC, as the sign-off times them. A class whose pins
# match nothing, or whose worst path misses, fails the run.

set report_file $::env(CLASS_REPORT)
source [file join [file dirname [info script]] read_slow_views.tcl]

# Class name, start pins, end pins
set classes {
    {strip memory write data} {u_strip_writer.queue_head*/CLK} {u_strip_memory.g_ram*.pin_data*/D}
    {demodulator partial products} {u_demodulator.*/CLK} {u_demodulator.partial*/D}
    {demodulator weighted digits} {u_demodulator.*/CLK} {u_demodulator.weighted_part*/D}
    {demodulator state write data} {u_demodulator.*/CLK} {u_demodulator.state_write_data*/D}
    {strip memory reads} {u_strip_memory.g_ram*.u_ram.u_macro/A_DOUT*} {u_strip_memory.g_ram*.output_data*/D}
    {state memory reads} {u_demodulator.u_state_ram.u_macro/A_DOUT*} {u_demodulator.state_read*/D}
    {calibration memory reads} {u_demodulator.u_calibration_ram.u_macro/A_DOUT*} {u_demodulator.calibration_read*/D}
    {lane even products} {g_lane*.u_lane.*/CLK} {g_lane*.u_lane.even_product*/D}
    {lane odd products} {g_lane*.u_lane.*/CLK} {g_lane*.u_lane.odd_product*/D}
    {lane accumulate} {g_lane*.u_lane.*/CLK} {g_lane*.u_lane.correlation*/D}
    {peak search compare} {g_lane*.u_lane.*/CLK} {g_lane*.u_lane.u_peak_search.group_value*/D}
}

set report [open $report_file w]
puts $report "Worst setup slack by path class, hand-off views, slow corner, maximum RC, func mode"
puts $report [format "%-32s %10s %6s" class "slack (ns)" ends]
set failures 0
foreach {name from to} $classes {
    set from_pins [get_pins -quiet $from]
    set to_pins [get_pins -quiet $to]
    if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
        puts "class-slacks: $name: no pins match $from or $to"
        incr failures
        continue
    }
    set paths [find_timing_paths -path_delay max -from $from_pins -to $to_pins -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "class-slacks: $name: no timed path"
        incr failures
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $report [format "%-32s %10.3f %6d" $name $slack [llength $to_pins]]
    puts [format "class-slacks: %-32s %7.3f ns" $name $slack]
    if {$slack < 0} {
        puts "class-slacks: $name misses"
        incr failures
    }
}
close $report
if {$failures > 0} {
    puts "class-slacks: $failures classes missed or could not be timed"
    exit 1
}
puts "class-slacks: report in $report_file"
