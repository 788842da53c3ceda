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

# Strip the reset trees back to their logic
# The timing-driven placer buffers each domain reset, some 19,500 loads in all, with trees of
# buffers and inverters that fail recovery, and repair left alone builds chains of 25. Every
# buffer and inverter behind a synchronizer stage or a test-mode OR is removed here. Each load
# behind an even number of inverters moves to the tree's source net, and each load behind an odd
# number to one inverter on it, so that the tree builder can start again from the logic alone.
proc strip_tree {net} {
    global place
    set block [ord::get_db_block]
    set front [list [list $net 0]]
    set removed {}
    set loads {}
    set terminals {}
    while {[llength $front] > 0} {
        set next {}
        foreach entry $front {
            lassign $entry tree_net parity
            foreach load [$tree_net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
                    set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
                    set output_net [$output getNet]
                    if {$output_net ne "NULL" && [llength [$output_net getBTerms]] == 0} {
                        lappend next [list $output_net [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]]
                        lappend removed $inst
                        continue
                    }
                }
                lappend terminals $load
                if {$tree_net ne $net} {
                    lappend loads [list $load $parity]
                }
            }
        }
        set front $next
    }
    set inverted ""
    foreach entry $loads {
        lassign $entry load parity
        $load disconnect
        if {$parity == 0} {
            $load connect $net
            continue
        }
        if {$inverted eq ""} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] reset_invert_[$net getId]]
            set inverted [odb::dbNet_create $block reset_inverted_[$net getId]]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $inverted
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    $inverter setLocation {*}[[$iterm getInst] getLocation]
                    $inverter setPlacementStatus PLACED
                }
            }
        }
        $load connect $inverted
    }
    foreach inst $removed {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach output_net $nets {
            if {[llength [$output_net getITerms]] == 0} {
                odb::dbNet_destroy $output_net
            }
        }
    }
    return [list [llength $removed] $terminals]
}

set stripped 0
set front {}
foreach inst [$block getInsts] {
    if {[regexp $place(reset_stages) [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        lappend front [[$inst findITerm Q] getNet]
    }
}
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        lassign [strip_tree $net] count terminals
        incr stripped $count
        foreach load $terminals {
            set gate [$load getInst]
            if {[regexp {^sg13g2_(or2|nor2)_} [[$gate getMaster] getName]]} {
                foreach pin [$gate getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
    }
    set front [lsort -unique $next]
}
puts "place: $stripped buffers and inverters removed from the reset trees"

# Find the reset nets that the trees will drive
# A domain's reset may pass a buffer, an inverter or a test-mode OR before it fans out, and the
# units that synthesis keeps whole take it through gates of their own, so the walk goes on
# until a net drives more than a leaf's worth of loads.
set reset_nets {}
foreach domain {core pix lens} {
    set found 0
    set front {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_${domain}_reset_sync\\.stage" [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
            set stage_net [[$inst findITerm Q] getNet]
            if {$stage_net ne "NULL" && [llength [$stage_net getITerms]] > $cts(leaf_fanout) + 1} {
                lappend reset_nets [$stage_net getName]
                incr found
            } else {
                lappend front [$inst findITerm Q]
            }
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
                set gate [$load getInst]
                if {![$load isInputSignal] || ![regexp $place(reset_passes) [[$gate getMaster] getName]]} {
                    continue
                }
                foreach pin [$gate getITerms] {
                    set gate_net [$pin getNet]
                    if {![$pin isOutputSignal] || $gate_net eq "NULL"} {
                        continue
                    }
                    if {[llength [$gate_net getITerms]] > $cts(leaf_fanout) + 1} {
                        lappend reset_nets [$gate_net getName]
                        incr found
                    } else {
                        lappend next $pin
                    }
                }
            }
        }
        set front $next
    }
    puts "place: $domain reset fans out on $found nets"
    if {$found == 0} {
        error "place: found no reset net of the $domain domain"
    }
}

# Add the inverted reset nets
# Where synthesis drives the reset pins from the inverted reset, which the entry gates' enables
# also take, the stripped loads hang on one inverter behind the tree's net. Its output net then
# carries most of the domain's reset pins and needs a tree of its own.
set front $reset_nets
while {[llength $front] > 0} {
    set next {}
    foreach name $front {
        foreach load [[$block findNet $name] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [string match reset_invert_* [$inst getName]]} {
                set inverted [[$inst findITerm Y] getNet]
                if {[llength [$inverted getITerms]] > 2} {
                    lappend next [$inverted getName]
                    puts "place: reset net [$inverted getName] behind [$inst getName], [expr {[llength [$inverted getITerms]] - 1}] loads"
                }
            }
        }
    }
    lappend reset_nets {*}$next
    set front $next
}
set reset_nets [lsort -unique $reset_nets]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $reset_nets -sink_clustering_size $cts(leaf_fanout) -apply_ndr none
unset_propagated_clock [all_clocks]

# Mark and hold the reset trees
# Only the reset trees exist so far, so their nets are the roots and every new tree net.
foreach net [$block getNets] {
    if {[$net getName] in $reset_nets || [string match clknet_* [$net getName]]} {
        odb::dbBoolProperty_create $net reset_tree 1
    }
}
puts "place: [hold_reset_trees 1] reset tree nets held against repair"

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

# Move the bus port buffers beside the bus stages
# The bus pins lie beside the walls, where no cell can stand, so a port buffer kept near its pin
# stood above or below the wall, and each of the 288 bus wires ran up to 200 um along the die
# edge, where global routing overflowed. Each input buffer moves to the stage 1 register that it
# drives and each output buffer to the stage 2 register that drives it, so the wire from the pin
# runs straight over the wall on Metal5. They are held, so that no later repair moves them back.
set moved 0
foreach bterm [$block getBTerms] {
    if {![regexp $place(bus_ports) [$bterm getName]]} {
        continue
    }

    # Follow the port through its buffers to the bus register
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set net [$bterm getNet]
    set chain {}
    set register ""
    for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$input != [$iterm isInputSignal]} {
                continue
            }
            if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq ($input ? "D" : "Q")} {
                set register $inst
            } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend chain $inst
                set output [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]
                set next [[$inst findITerm [expr {$input ? $output : "A"}]] getNet]
            }
        }
        if {$register eq "" && $next eq ""} {
            break
        }
        set net $next
    }
    if {$register eq ""} {
        error "place: port [$bterm getName] reaches no bus register through buffers"
    }
    # Give the wire over the wall a driver that carries its load
    if {!$input} {
        set driver [lindex $chain 0]
        set strong [expr {[string match sg13g2_inv_* [[$driver getMaster] getName]] ? "sg13g2_inv_4" : $place(bus_output_buffer)}]
        $driver swapMaster [[ord::get_db] findMaster $strong]
    }
    foreach buffer $chain {
        $buffer setLocation {*}[$register getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr moved
    }
}
puts "place: $moved bus port buffers moved beside their registers"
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

# Report each reset tree's insertion from its synchronizer
# With ideal clocks every recovery check of a domain has one required time, so the worst
# recovery path ends at the latest reset pin and the worst removal path at the earliest.
set report [open $out_dir/reset_tree.txt w]
puts $report "domain  latest (ns)  earliest (ns)  from the synchronizer output, slow corner, placement wires"
foreach domain {core pix lens} {
    # Take the stage with the highest index among the flops, since tie cells share the prefix
    set last ""
    set last_index -1
    set output ""
    foreach cell [get_cells "u_${domain}_reset_sync.stage*"] {
        if {![regexp {stage\\?\[(\d+)\\?\]} [get_full_name $cell] -> index]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "Q" && $index > $last_index} {
                set last [get_full_name $cell]
                set last_index $index
                set output $pin
            }
        }
    }
    if {$output eq ""} {
        error "place: no output stage found for the $domain reset synchronizer"
    }
    set figures {}
    foreach delay {max min} {
        set ends [find_timing_paths -through $output -path_delay $delay -path_group asynchronous \
            -group_path_count 1]
        if {[llength $ends] == 0} {
            error "place: no recovery or removal path from $last"
        }
        set points [get_property [lindex $ends 0] points]
        set arrival_end [get_property [lindex $points end] arrival]
        set arrival_start [get_property [lindex $points 0] arrival]
        lappend figures [format %.3f [expr {$arrival_end - $arrival_start}]]
    }
    puts $report [format "%-7s %11s %14s" $domain {*}$figures]
    puts [format "place: %s reset tree insertion latest %s ns, earliest %s ns from %s" $domain {*}$figures $last]
}
close $report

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
