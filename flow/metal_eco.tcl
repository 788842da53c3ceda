# Detector metal-only change

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/metal
set final_dir $flow_dir/final
file mkdir $out_dir $final_dir

# Read the release 1.1 layout
set base_db $::env(METAL_BASE_DB)
puts "metal: base layout $base_db"
read_corner_libraries
read_db $base_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set_routing_layers -signal $floorplan(signal_layers)

# Note every cell with its master and place
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
puts "metal: [dict size $cells] cells in the base layout"

# Find the cells and nets of the change
# The names are those of the release 1.1 netlist. The read address decode of CONTROL (address 0)
# and the inverted CONTROL read-back term of bit 4 were found by evaluating the read-back cone.
proc base_inst {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        puts "metal: no $master $name in the base layout"
        exit 1
    }
    return $inst
}

proc base_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        puts "metal: [$inst getName]/$pin is not connected"
        exit 1
    }
    return $net
}

set phase_register [base_inst {u_lens_port.phase[1]$_DFFE_PP0P_} sg13g2_sdfrbpq_1]
set phase_net [base_net $phase_register Q]
set write_register [base_inst {u_config_regs.period_write$_DFF_PP0_} sg13g2_sdfrbpq_1]
set write_net [base_net $write_register D]
set data_net [base_net [base_inst {u_strip_writer.packet_data[4]$_DFFE_PP0P_} sg13g2_sdfrbpq_1] Q]
set enable_register [base_inst {u_config_regs.disabled$_DFFE_PP0P_} sg13g2_sdfrbpq_1]
set reset_net [base_net $enable_register RESET_B]
set readback_register [base_inst {u_result_link.read_back_data[4]$_DFFE_PP0P_} sg13g2_sdfrbpq_1]
set readback_gate [base_inst _24043_ sg13g2_o21ai_1]
if {[base_net $readback_register D] ne [base_net $readback_gate Y]} {
    puts "metal: _24043_ does not drive read_back_data\[4\]"
    exit 1
}
set readback_term [base_net $readback_gate A2]
set select_net [base_net [base_inst _23961_ sg13g2_and2_1] X]
foreach {net name} [list $write_net _17768_ $readback_term _02711_ $select_net _02631_] {
    if {[$net getName] ne $name} {
        puts "metal: expected net $name, found [$net getName]"
        exit 1
    }
}

# Take the nearest free spare of a master
proc spare_free {inst} {
    global spares
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match $spares(prefix)*tielo* [$net getName]]} {
                return 0
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

proc take_spare {master anchor role} {
    global spares used unit
    set x [[$anchor getBBox] xCenter]
    set y [[$anchor getBBox] yCenter]
    set best "NULL"
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $spares(prefix)* [$inst getName]] || [[$inst getMaster] getName] ne $master
                || [dict exists $used [$inst getName]] || ![spare_free $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        puts "metal: no free $master left"
        exit 1
    }
    dict set used [$best getName] $role
    $best setDoNotTouch 0
    puts [format "metal: %s takes %s, %.0f um from %s" $role [$best getName] [expr {$best_distance / $unit}] \
        [$anchor getName]]
    return $best
}

# Join a spare pin to a net, freeing it from its tie
set touched {}
proc join_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        puts "metal: net $name exists already"
        exit 1
    }
    return $net
}

# Pick the spares
# Spares are kept from repair as dont_touch, so each one taken is released.
set used {}
set register [take_spare sg13g2_dfrbpq_1 $write_register sign_invert]
set hold_mux [take_spare sg13g2_mux2_1 $write_register sign_invert_next]
set repeater [take_spare sg13g2_buf_4 $write_register sign_invert_buffer]
set sign_gate [take_spare sg13g2_xor2_1 $phase_register phase_in_use]
set select_gate [take_spare sg13g2_nand2_1 $readback_gate control_select]
set readback_and [take_spare sg13g2_and2_1 $readback_gate control_readback]

# Clock the register from the nearest ungated core clock leaf with room for one more sink
set register_box [$register getBBox]
set clock_net "NULL"
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_ungated_* [$net getName]]} {
        continue
    }
    set sinks 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$driver eq "NULL" || $sinks >= $cts(leaf_fanout)} {
        continue
    }
    set box [$driver getBBox]
    set distance [expr {abs([$box xCenter] - [$register_box xCenter]) + abs([$box yCenter] - [$register_box yCenter])}]
    if {$clock_net eq "NULL" || $distance < $clock_distance} {
        set clock_net $net
        set clock_distance $distance
        set clock_sinks $sinks
    }
}
if {$clock_net eq "NULL"} {
    puts "metal: no ungated core clock leaf with room"
    exit 1
}
puts [format "metal: clock from %s, %d sinks, its driver %.0f um away" [$clock_net getName] $clock_sinks \
    [expr {$clock_distance / $unit}]]
set reset_sinks [expr {[llength [$reset_net getITerms]] - 1}]
if {$reset_sinks >= $cts(leaf_fanout)} {
    puts "metal: reset net [$reset_net getName] of the CONTROL register has $reset_sinks sinks, no room"
    exit 1
}
puts "metal: reset from [$reset_net getName], as the CONTROL register, $reset_sinks sinks"

# Hold CONTROL bit 4 in the spare register
set invert_net [new_net u_config_regs.sign_invert]
set next_net [new_net u_config_regs.sign_invert_next]
set buffered_net [new_net sign_invert]
join_pin $register CLK $clock_net
join_pin $register RESET_B $reset_net
join_pin $register D $next_net
join_pin $register Q $invert_net
join_pin $hold_mux A0 $invert_net
join_pin $hold_mux A1 $data_net
join_pin $hold_mux S $write_net
join_pin $hold_mux X $next_net
join_pin $repeater A $invert_net
join_pin $repeater X $buffered_net

# Invert the sign at the marker register
# The register's own hold path and the scan chain keep its output, so only the loads outside
# its input cone move.
proc input_cone {inst depth} {
    set cone {}
    set front [list $inst]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set source [$driver getInst]
                    if {[$driver isOutputSignal] && ![[$source getMaster] isSequential]
                            && ![dict exists $cone [$source getName]]} {
                        dict set cone [$source getName] 1
                        lappend next $source
                    }
                }
            }
        }
        set front $next
    }
    return $cone
}

set hold_path [input_cone $phase_register 4]
set in_use_net [new_net {phase_in_use[1]}]
set moved 0
foreach iterm [$phase_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"
            || [dict exists $hold_path [[$iterm getInst] getName]]} {
        continue
    }
    $iterm disconnect
    $iterm connect $in_use_net
    incr moved
}
puts "metal: $moved loads of [$phase_net getName] moved behind the sign gate, [dict size $hold_path] cells of its input cone kept"
dict set touched [$phase_net getName] $phase_net
join_pin $sign_gate A $phase_net
join_pin $sign_gate B $buffered_net
join_pin $sign_gate X $in_use_net

# Read back bit 4 at CONTROL
# The o21ai forms the read-back data from the inverted register term, so the term is cleared
# while address 0 is read and the bit is set.
set select_net_n [new_net u_config_regs.control_sign_n]
set term_net [new_net u_config_regs.register_term_4]
join_pin $select_gate A $select_net
join_pin $select_gate B $buffered_net
join_pin $select_gate Y $select_net_n
set readback_iterm [$readback_gate findITerm A2]
$readback_iterm disconnect
$readback_iterm connect $term_net
dict set touched [$readback_term getName] $readback_term
join_pin $readback_and A $readback_term
join_pin $readback_and B $select_net_n
join_pin $readback_and X $term_net

# Note tie nets left without loads
dict for {name net} $touched {
    if {[string match $spares(prefix)*tielo* $name] && [llength [$net getITerms]] == 1} {
        puts "metal: tie net $name holds no input now"
    }
}

# List the spares in use
set file [open $out_dir/spares_used.txt w]
puts $file "# role cell master x_um y_um"
dict for {name role} $used {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %s %.3f %.3f" $role $name [[$inst getMaster] getName] [expr {$x / $unit}] [expr {$y / $unit}]]
}
close $file

# Unroute the touched nets
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal: [dict size $touched] nets unrouted"

# Route the change
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $route(time_limit)
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "metal: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
    repair_antennas $route(diode) -jumper_only
    detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $route(time_limit)
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    puts "metal: $antennas antenna violations after bridging"
}

# Hold every cell to the base layout
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells $name]} {
        puts "metal: $name was added"
        incr faults
    } elseif {[dict get $cells $name] ne $now} {
        puts "metal: $name changed from [dict get $cells $name] to $now"
        incr faults
    }
}
set count [llength [$block getInsts]]
if {$count != [dict size $cells]} {
    puts "metal: [dict size $cells] cells in the base layout, $count now"
    incr faults
}
if {$faults > 0} {
    puts "metal: FAIL, $faults cells differ from the base layout"
    exit 1
}
puts "metal: all $count cells as in the base layout"

# Save the changed layout
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $route(fill_cells) $route(decap_cells)] $final_dir/$design.v

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_by_corner "metal: extracted," $out_dir/timing.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $out_dir/hold_paths.txt
file delete $out_dir/change_paths.txt
foreach pin [list [$register getName]/Q [$sign_gate getName]/X [$readback_and getName]/X [$hold_mux getName]/X] {
    report_checks -through [get_pins $pin] -path_delay min_max -format full_clock_expanded >> $out_dir/change_paths.txt
}
puts "metal: done"
