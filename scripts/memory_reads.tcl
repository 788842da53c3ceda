# Memory read paths on the hand-off views

set report_file $::env(MEMORY_READS)
source [file join [file dirname [info script]] read_slow_views.tcl]

# Report the worst read path of each memory
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $memories] != 10} {
    puts "memory-reads: [llength $memories] memories found, the design has 10"
    exit 1
}
set report [open $report_file w]
puts $report "memory                                        kind     worst read slack (ns), slow corner, maximum RC"
set failures 0
foreach memory [lsort [lmap cell $memories {get_full_name $cell}]] {
    set cell [get_cells $memory]
    set kind [get_property $cell ref_name]
    set ends [find_timing_paths -path_delay max -from [get_pins $memory/A_DOUT*] -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "memory-reads: no read path from $memory"
        incr failures
        continue
    }
    set slack [get_property [lindex $ends 0] slack]
    puts $report [format "%-45s %-8s %7.3f" $memory [regsub {^RM_IHPSG13_1P_(\d+x\d+).*} $kind {\1}] $slack]
    puts [format "memory-reads: %-45s %7.3f ns" $memory $slack]
    if {$slack < 0} {
        incr failures
    }
    # The timer writes its report to a file, which is copied in below the memory's line
    set path_file $report_file.path
    report_checks -path_delay max -from [get_pins $memory/A_DOUT*] -format full_clock_expanded \
        -digits 3 > $path_file
    set in [open $path_file]
    set path [read $in]
    close $in
    file delete $path_file
    if {![string match "*slack*" $path]} {
        puts "memory-reads: no path report for $memory"
        incr failures
    }
    puts $report $path
}
close $report
if {$failures > 0} {
    puts "memory-reads: $failures memories without a met read path"
    exit 1
}
puts "memory-reads: report in $report_file"
