# Clock gate enable slack on the hand-off views

set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN)
set corner $::env(GATE_CORNER)
set report_file $::env(GATE_ENABLES)
foreach library $::env(READBACK_LIBS) {
    read_liberty $library
}
read_verilog $view_dir/verilog/$design.v
link_design $design
read_spef $view_dir/spef/${design}_$corner.spef
read_sdc $view_dir/sdc/${design}_func.sdc

# Find the gates
# The five regional gates sit on the trunk, and every other gate is an entry gate.
set regional {^(g_lane\[\d\]\.u_lane_gate|u_memory_gate|u_fit_gate)\.u_cell$}
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set entry {}
set regional_count 0
foreach gate $gates {
    set name [get_full_name $gate]
    if {[regexp $regional [string map {\\ ""} $name]]} {
        incr regional_count
    } else {
        lappend entry $name
    }
}
puts "gate-enables: [llength $entry] entry gates and $regional_count regional gates at the $corner corner"
if {$regional_count != 5 || [llength $entry] == 0} {
    puts "gate-enables: expected 5 regional gates and some entry gates"
    exit 1
}

# Time each enable pin at its gate
set check [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $report_file w]
puts $report "Enable slack of each clock gate, $corner corner, [expr {$check eq "max" ? "setup" : "hold"}], ns"
set worst 1e9
set worst_gate ""
set failures 0
set rows {}
foreach name [concat $entry] {
    set paths [find_timing_paths -path_delay $check -to [get_pins $name/GATE] -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "gate-enables: no timed path into $name/GATE"
        incr failures
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend rows [list $slack $name]
    if {$slack < $worst} {
        set worst $slack
        set worst_gate $name
    }
    if {$slack < 0} {
        incr failures
    }
}
foreach row [lsort -real -index 0 $rows] {
    puts $report [format "%8.3f  %s" {*}$row]
}
close $report
puts [format "gate-enables: worst %s slack %.3f ns at %s" [expr {$check eq "max" ? "setup" : "hold"}] $worst $worst_gate]
report_checks -path_delay $check -to [get_pins $worst_gate/GATE] -format full_clock_expanded -digits 3 >> $report_file
if {$failures > 0} {
    puts "gate-enables: $failures entry gates without a met enable"
    exit 1
}
puts "gate-enables: report in $report_file"
