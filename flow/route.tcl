# Detector routing

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/route
set final_dir $flow_dir/final
file mkdir $out_dir $final_dir

read_corner_libraries
read_db $flow_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $place(dont_use)
set db [ord::get_db]
set block [ord::get_db_block]

proc report_timing_by_corner {stage file} {
    set report [open $file w]
    puts $report "corner  check  worst slack (ns)  total negative slack (ns)"
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
            set total [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]}]]
            puts $report [format "%-7s %-6s %16s %26s" $corner $check $worst $total]
            puts [format "route: %-14s %-5s %-5s worst %s ns, total %s ns" $stage $corner $check $worst $total]
        }
    }
    close $report
}

# Guard the memory pins against antennas
# The memories' abstracts carry no antenna values, so the router can't see a long wire into one
# of their inputs. A diode stands beside every memory input and every gate that a memory drives.
set diode_master [$db findMaster $route(diode)]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set guarded [list $iterm]
        } else {
            set guarded {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend guarded $load
                }
            }
        }
        foreach pin $guarded {
            # A memory input's diode joins its driver, so that it may stand in the driver's fence.
            set neighbour [$pin getInst]
            if {$neighbour eq $inst} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set neighbour [$other getInst]
                    }
                }
            }
            set diode [odb::dbInst_create $block $diode_master antenna_guard_$diodes]
            lassign [$neighbour getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            if {[$neighbour getRegion] ne "NULL"} {
                [$neighbour getRegion] addInst $diode
            }
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}

# Guard the input ports too
# The bus and clock pins lie on Metal5, and a long Metal5 wire into one small gate breaks the
# ratio. The clock port nets are held, so no later antenna repair may touch them.
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach load [$net getITerms] {
        set diode [odb::dbInst_create $block $diode_master antenna_guard_$diodes]
        set neighbour [$load getInst]
        $diode setLocation {*}[$neighbour getLocation]
        $diode setPlacementStatus PLACED
        if {[$neighbour getRegion] ne "NULL"} {
            [$neighbour getRegion] addInst $diode
        }
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch 1
        incr diodes
    }
}
puts "route: $diodes antenna diodes beside the memory pins and input ports"
global_connect
detailed_placement
check_placement -verbose

# Keep the core trunk on the upper layers
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        set_net_routing -layers $cts(trunk_layers) [get_nets [$net getName]]
    }
}

# Route globally
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_timing_by_corner global_route $out_dir/timing_global.txt
repair_design
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts(hold_margin)
set_case_analysis 0 [get_ports scan_en]

# Repair hold in shift mode
# The scan ports are timed only in shift mode, against the mean arrival of the chain ends, so
# their hold is repaired with the shift constraints read for a while. Deleting scan_clk takes
# its port delays with it before the functional constraints are read again.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
report_timing_by_corner shift_mode $out_dir/timing_shift_global.txt
repair_timing -hold -hold_margin $cts(hold_margin)
delete_clock [get_clocks scan_clk]
read_sdc $func_sdc
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_by_corner repaired $out_dir/timing_repaired.txt

# Free the clock nets
# The nets were held against timing repair, but a held net gets neither padding nor an antenna
# cure.
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# Pad the pixel and lens trees again on the global routes
# The long pix_clk wire from the west pin reads about 0.4 ns faster on its routes than on the
# placement estimate that the tree was padded on.
set routed_estimates 1
set core_sinks [flops_of [sinks_below [[[clock_mux_of core_clk] findITerm X] getNet]]]
foreach gate [get_cells -filter "ref_name == $cts(gate_master)" *] {
    set inst [$block findInst [get_full_name $gate]]
    lappend core_sinks {*}[flops_of [sinks_below [[$inst findITerm GCLK] getNet]]]
}
set core_mean [mean [arrivals $core_sinks]]
foreach {port target} [list pix_clk $cts(pix_insertion) lens_clk $core_mean] {
    set mux [clock_mux_of $port]
    set sinks [flops_of [sinks_below [[$mux findITerm X] getNet]]]
    $mux setDoNotTouch 0
    set added [pad_pins [list [$mux findITerm A0]] $sinks [expr {$target - $cts(padding_tolerance) / 2}]]
    $mux setDoNotTouch 1
    puts [format "route: %s mean insertion %.3f ns against %.3f, %d more delay cells" \
        $port [mean [arrivals $sinks]] $target $added]
}

# Repair antennas on the global routes
repair_antennas $route(diode)
check_placement -verbose

# Fill the rows before detailed routing
filler_placement $route(fill_cells)
global_connect

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $route(time_limit)
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# Bridge the antennas that remain
# The rows are filled by now, so the last ones are cured by metal bridges alone.
if {$antennas > 0} {
    repair_antennas $route(diode) -jumper_only
    detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $route(time_limit)
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    puts "route: $antennas antenna violations after bridging"
}

# Save the routed design before extraction, which drops the router's patches
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $route(fill_cells) $final_dir/$design.v

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_by_corner extracted $out_dir/timing.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $out_dir/hold_paths.txt
report_design_area
report_design_area > $out_dir/area.txt

# Report timing in shift mode
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
report_timing_by_corner shift_extracted $out_dir/timing_shift.txt
