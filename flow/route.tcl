# Detector routing

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/route
file mkdir $out_dir

read_corner_libraries
read_db $flow_dir/shift/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $place(dont_use)
set db [ord::get_db]
set block [ord::get_db_block]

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

# Keep the core trunk and the memory trees on the upper layers
set upper_nets [memory_tree_nets]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend upper_nets $net
    }
}
foreach net $upper_nets {
    set_net_routing -layers $cts(trunk_layers) [get_nets [$net getName]]
}

# Route globally
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_timing_by_corner {route: global routes,} $out_dir/timing_global.txt
repair_design
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts(hold_margin)
set_case_analysis 0 [get_ports scan_en]

# Legalize and route the changes
puts "route: [join_memory_fences] cells on memory pins moved into the fences of their pin registers"
detailed_placement
check_placement -verbose

# Route globally again
# The routes kept through repair overflowed by some 2,300 tracks, which incremental routing
# leaves in place, so every net is routed again.
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_by_corner {route: repaired,} $out_dir/timing_repaired.txt

# Free the clock and reset nets
# The nets were held against timing repair, but a held net gets neither padding nor an antenna
# cure.
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# Pad the pixel and lens trees again on the global routes
# The long pix_clk wire from the west pin reads faster on its routes than on the placement
# estimate that the tree was padded on. The extracted wires then differ from the global routes by
# the setting below, which the four-lane floorplan measured at +0.1 ns and the three-lane one at
# -0.015 ns, so the padding aims that much lower. The lens tree follows the core's, which moves
# with it.
set routed_estimates 1
set core_sinks [flops_of [sinks_below [[[clock_mux_of core_clk] findITerm X] getNet]]]
foreach inst [regional_gates] {
    lappend core_sinks {*}[flops_of [sinks_below [[$inst findITerm GCLK] getNet]]]
}
set core_mean [mean [arrivals $core_sinks]]
set pix_target [expr {$cts(pix_insertion) - $route(pix_extraction_gain)}]
foreach {port target} [list pix_clk $pix_target lens_clk $core_mean] {
    set mux [clock_mux_of $port]
    set sinks [flops_of [sinks_below [[$mux findITerm X] getNet]]]
    set added [pad_pins [list [$mux findITerm A0]] $sinks [expr {$target - $cts(padding_tolerance) / 2}]]
    set removed 0
    while {[mean [arrivals $sinks]] > $target + $cts(padding_tolerance) / 2 && $removed < 4} {
        set driver [driver_of [[$mux findITerm A0] getNet]]
        if {![string match clock_delay* [$driver getName]]} {
            break
        }
        set input_net [[$driver findITerm A] getNet]
        foreach object [list $driver $mux $input_net [[$driver findITerm X] getNet]] {
            $object setDoNotTouch 0
        }
        remove_delay_cell $driver
        $input_net setDoNotTouch 1
        $mux setDoNotTouch 1
        incr removed
    }
    puts [format "route: %s mean insertion %.3f ns against %.3f, %d more delay cells, %d taken out" \
        $port [mean [arrivals $sinks]] $target $added $removed]
}

# Trim the memory leads again on the global routes
# The routed wires move a memory's lead on its pin registers by up to about 0.05 ns from the
# placement estimate that the tree stage trimmed it on.
foreach gate [regional_gates] {
    trim_memory_leads $gate route:
}

# Buffer every data input port again
# Timing repair may rebuffer a port's net so that a register's pin hangs on the port itself, as it
# did for core_rst_n. A port whose loads are not one buffer gets a new one just inside its pin,
# which takes over all its loads, antenna guards included.
set unit [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] {get_property [get_property $clock sources] full_name}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads {}
    set logic {}
    set held 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {[[$iterm getInst] getMaster] ne $diode_master} {
                lappend logic $iterm
            }
            if {[[$iterm getInst] isDoNotTouch]} {
                set held 1
            }
        }
    }
    # test_mode meets the held clock muxes, which take no buffer ahead of them; it is a constant
    # in every mode.
    if {$held} {
        puts "route: [$bterm getName] meets held cells and keeps its buffering"
        continue
    }
    if {[llength $logic] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $logic 0] getInst] getMaster] getName]]} {
        continue
    }
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $unit}]
    insert_buffer -buffer_cell $route(port_buffer) -load_pins [get_pins [lmap iterm $loads {pin_name $iterm}]] \
        -buffer_name port_buffer -location [list $x $y]
    puts "route: [$bterm getName] had [llength $logic] loads that are not one buffer, now behind a $route(port_buffer)"
}
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas $route(diode)
check_placement -verbose

# Fill the rows before detailed routing
fill_rows
global_connect
decap_report $block $out_dir/decap.txt route:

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
write_db $out_dir/$design.odb

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_by_corner {route: extracted,} $out_dir/timing.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $out_dir/hold_paths.txt
report_design_area
report_design_area > $out_dir/area.txt

