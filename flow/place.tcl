# Detector placement

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/place
file mkdir $out_dir

read_libraries
read_db $flow_dir/stitch/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# Rebuild the reset trees
# The timing-driven placer buffers each domain reset, some 19,500 loads in all, as chains of up to
# 40 buffers that fail recovery, and repair left alone builds chains of 25. Their buffers are
# removed here, and the tree builder makes balanced trees of fanout 8 in their place, about 1.5 ns
# deep. The walk starts at the synchronizer stages and passes buffers, inverters and the
# test-mode OR.
set reset_buffers {}
set front {}
foreach inst [$block getInsts] {
    if {[regexp $place(reset_stages) [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        lappend front [$inst findITerm Q]
    }
}
while {[llength $front] > 0} {
    set next {}
    foreach output $front {
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {![$load isInputSignal] || ![regexp $place(reset_passes) $master]} {
                continue
            }
            if {[string match sg13g2_buf_* $master]} {
                lappend reset_buffers [$inst getName]
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend next $pin
                }
            }
        }
    }
    set front $next
}
puts "place: [llength $reset_buffers] buffers removed from the reset trees"
remove_buffers [get_cells $reset_buffers]

set reset_nets {}
foreach inst [$block getInsts] {
    if {[regexp $place(reset_stages) [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            set gate [$load getInst]
            if {![$load isInputSignal] || ![regexp $place(reset_passes) [[$gate getMaster] getName]]} {
                continue
            }
            foreach pin [$gate getITerms] {
                set net [$pin getNet]
                if {[$pin isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > $cts(leaf_fanout) + 1} {
                    lappend reset_nets [$net getName]
                }
            }
        }
    }
}
if {[llength $reset_nets] != 3} {
    error "place: found [llength $reset_nets] reset nets, one for each of the three domains expected"
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $reset_nets -sink_clustering_size $cts(leaf_fanout) -apply_ndr none
unset_propagated_clock [all_clocks]
puts "place: [join_fences] reset leaf buffers moved into the fences of their registers"

# Buffer the ports and repair the nets
# Repair leaves the nets of ports under case analysis unbuffered, so the case analysis on the test
# controls is lifted while it runs and their nets get buffer trees like any other.
estimate_parasitics -placement
buffer_ports
foreach port {test_mode scan_en} {
    unset_case_analysis [get_ports $port]
}
repair_design
foreach port {test_mode scan_en} {
    set_case_analysis 0 [get_ports $port]
}

# Legalize
detailed_placement
improve_placement

# Repair the nets again on the legal places
# Wires that the fences and memories bend only show their length once the cells are legal.
estimate_parasitics -placement
foreach port {test_mode scan_en} {
    unset_case_analysis [get_ports $port]
}
repair_design
foreach port {test_mode scan_en} {
    set_case_analysis 0 [get_ports $port]
}
puts "place: [join_memory_fences] cells on memory pins moved into the fences of their pin registers"
detailed_placement
check_placement -verbose

# Check the supplies again
# The tie cells and buffers now sit on the rails.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report setup slack by clock
estimate_parasitics -placement
set report [open $out_dir/timing.txt w]
puts $report "group         worst setup slack (ns), slow corner, 5% derate, uncertainty in"
foreach name [concat [lmap clock [get_clocks *] {get_property $clock name}] {asynchronous {path delay}}] {
    set ends [find_timing_paths -path_delay max -path_group [list $name] -group_path_count 1]
    set slack [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $report [format "%-13s %s" $name $slack]
    puts [format "place: %-13s worst setup slack %s ns" $name $slack]
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out_dir/paths.txt
report_tns > $out_dir/tns.txt

# Report density by planned region
set plan [plan_geometry $block]
set report [open $out_dir/density.txt w]
puts $report "region          cells um2   free um2  density"
dict for {region figures} [region_density $block $plan] {
    lassign $figures cells free
    set density [expr {$free > 0 ? $cells / $free : 0.0}]
    puts $report [format "%-14s %11.0f %10.0f %8.3f" $region $cells $free $density]
    puts [format "place: %-14s density %.3f" $region $density]
}
close $report
report_design_area
report_design_area > $out_dir/area.txt

# Save the database and a DEF for the early sign-off
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
