# Detector synthesis

set pass [lindex $argv 0]
set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# Read the slow corner, macros last
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
set_thread_count $::env(THREADS)

# Bar cells that later steps own
# Scan flops come in after the floorplan, so none may stand in for a mux and a flop here.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# Keep every register of the text
# The register check at sign-off pairs registers by name, so none may be joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart in the counting pass
# The netlist keeps the lanes and the hub's units whole, so that every one of their cells carries
# the unit's path and the floorplan can guide or fence it.
if {$pass eq "counts"} {
    set_keep_hierarchy -all
} else {
    set_keep_hierarchy correlator_lane lane_crossbar band_select bus_stage pixel_tap strip_fifo
}

# Read the design
read_rtl -top $design {*}$::env(RTL_FILES)
link_design

# Keep the regional clock gates
# A gate whose enable looks constant would otherwise become a plain wire.
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {$pass eq "netlist"} {
    puts "synthesis: [llength $gates] regional clock gates kept"
    set_dont_touch $gates
}

# Read the functional constraints
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

# Bound the crossings inside the FIFO here as well
# The constraints name the FIFO's words and synchronizer stages by their flat netlist names
# (u_strip_fifo.entry*, *first_stage*/D), which inside the kept module strip_fifo exist only
# once the netlist is written, so synthesis drops or misses them. Here they are registers below
# the module, named with a slash. Without the bounds they would be timed between pix_clk and
# core_clk at the nearest edges of the two periods, a few picoseconds apart. Each bound is the
# constraints' own: the faster clock's period (core_clk) less its setup uncertainty of 3%.
# The counting pass keeps every module, where these names differ, and only counts cells.
if {$pass eq "netlist"} {
    set core_period [get_property [get_clocks core_clk] period]
    set fifo_bound [format %.3f [expr {$core_period - round($core_period * 30.0) / 1000.0}]]
    set fifo_words [get_cells u_strip_fifo/entry*]
    set fifo_stages [get_pins u_strip_fifo/*first_stage*/D]
    if {[llength $fifo_words] == 0 || [llength $fifo_stages] == 0} {
        error "synthesis: no FIFO words or synchronizer stages found under u_strip_fifo"
    }
    puts "synthesis: [llength $fifo_words] FIFO word registers and [llength $fifo_stages] pointer stages bounded at $fifo_bound ns"
    set_max_delay $fifo_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
    set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
    set_max_delay $fifo_bound -ignore_clock_latency -to $fifo_stages
    set_false_path -hold -to $fifo_stages
}

# Leave room for the layout
# The first placement at 5.714 ns missed by up to 0.66 ns on 647 endpoints that synthesis had
# timed as met, most of them on long wires and on multipliers built small. The late delays are
# derated 5% above the sign-off's 5% here only, and the high effort builds the faster netlist
# of its trials.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

synthesize -effort high

# Write the netlist and its reports
proc write_netlist_reports {out_dir design} {
    report_results
    report_results > $out_dir/results.txt
    report_cell_usage > $out_dir/cell_usage.txt
    write_netlist -flat -paths $out_dir/$design.v
}

# Count cells by unit instance
# Each instance of the top counts the leaf cells of every module below it.
proc leaf_count {bodies module} {
    set count 0
    foreach {master instance} [dict get $bodies $module] {
        if {[dict exists $bodies $master]} {
            incr count [leaf_count $bodies $master]
        } else {
            incr count
        }
    }
    return $count
}

proc write_cell_counts_by_unit {out_dir design} {
    write_netlist $out_dir/hierarchy.v
    set file [open $out_dir/hierarchy.v]
    set text [read $file]
    close $file
    set bodies {}
    foreach line [split $text \n] {
        if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
            dict set bodies $module {}
        } elseif {[regexp {^\s+(\S+)\s+(\\\S+|\S+)\s+\($} $line -> master instance]} {
            dict lappend bodies $module $master $instance
        }
    }
    set units {}
    set top_level 0
    foreach {master instance} [dict get $bodies $design] {
        if {[dict exists $bodies $master]} {
            dict set units [string trimleft $instance \\] [list [regsub {\$\d+$} $master {}] [leaf_count $bodies $master]]
        } else {
            incr top_level
        }
    }
    set report [open $out_dir/cell_counts.txt w]
    puts $report [format "%-40s %-24s %8s" instance module cells]
    set total $top_level
    foreach unit [lsort -dictionary [dict keys $units]] {
        lassign [dict get $units $unit] module count
        puts $report [format "%-40s %-24s %8d" $unit $module $count]
        incr total $count
    }
    puts $report [format "%-40s %-24s %8d" "(top level)" $design $top_level]
    puts $report [format "%-40s %-24s %8d" total "" $total]
    close $report
    puts "synthesis: $total cells counted by unit"
}

if {$pass eq "netlist"} {
    write_netlist_reports $out_dir $design
} else {
    write_cell_counts_by_unit $out_dir $design
}
