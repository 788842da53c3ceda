# Setup path classes of the placed design
#
# Reads the placed database with ideal clocks at the slow corner in functional mode, as the
# placement stage judges it, and groups the worst path to each endpoint by its start and end
# register names with the bit indices taken out. One line per class gives the worst slack, the
# endpoints that fail and the endpoints within the window. Run with CLASS_WINDOW (ns, default
# 0.3) and CLASS_REPORT (the output file).

source [file join [file dirname [info script]] .. flow settings.tcl]

set window [expr {[info exists ::env(CLASS_WINDOW)] ? $::env(CLASS_WINDOW) : 0.3}]
set report_file $::env(CLASS_REPORT)

read_libraries
read_db $flow_dir/place/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl
foreach port {test_mode scan_en} {
    set_case_analysis 0 [get_ports $port]
}
estimate_parasitics -placement

# Name of a path's end with the indices and generate numbers taken out
proc class_name {pin} {
    set name [get_full_name $pin]
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    regsub -all {_[0-9]+(?=[./]|$)} $name {_*} name
    return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
if {[llength $paths] == 0} {
    puts "classes: no endpoint within $window ns"
}
array set worst {}
array set failing {}
array set near {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[class_name $start] -> [class_name $end]"
    if {![info exists worst($key)] || $slack < $worst($key)} {
        set worst($key) $slack
    }
    incr near($key)
    if {$slack < 0} {
        incr failing($key)
    } elseif {![info exists failing($key)]} {
        set failing($key) 0
    }
}

set report [open $report_file w]
puts $report "Setup path classes, placed design, ideal clocks, slow corner, func mode"
puts $report "worst slack (ns)  failing  within $window ns  start -> end"
set total_failing 0
foreach key [lsort -command {apply {{a b} {
    global worst
    expr {$worst($a) < $worst($b) ? -1 : ($worst($a) > $worst($b) ? 1 : 0)}
}}} [array names worst]] {
    puts $report [format "%16.3f %8d %16d  %s" $worst($key) $failing($key) $near($key) $key]
    incr total_failing $failing($key)
}
puts $report "failing endpoints: $total_failing"
close $report
puts "classes: [array size worst] classes, $total_failing failing endpoints, report in $report_file"
