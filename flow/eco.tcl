# Detector hold repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/eco
set final_dir $flow_dir/final
file mkdir $out_dir $final_dir

# Run in three rounds
# Rerouting the first round's changes can lead a few wires round a memory again, so a last
# round repairs what the first one's wires break. Between them a round in shift mode repairs the
# scan links, whose capture clocks the memory lead trimming on the global routes moved after the
# shift-mode repair of the placed design.
set round $::env(ECO_ROUND)
set source [dict get [list 1 $flow_dir/route/$design.odb shift $out_dir/${design}_round_1.odb \
    2 $out_dir/${design}_round_shift.odb] $round]
set mode [expr {$round eq "shift" ? "shift" : "func"}]
set held_value [expr {$mode eq "shift" ? 1 : 0}]
puts "eco: round $round from $source, $mode mode"

read_corner_libraries
read_db $source
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# Parasitics of the routed wires at the sign-off's slow corner
# The extraction rules are nominal, and the sign-off's slow corner takes their capacitance
# times 1.12. The nominal SPEF is scaled by its capacitance unit to 1.18, which leaves a margin
# of 5% against the other extraction, and read for that corner.
set slow_capacitance 1.18
proc read_slow_parasitics {spef} {
    global platform slow_capacitance
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.nominal
    set in [open $spef.nominal]
    set out [open $spef w]
    set scaled 0
    for {set count 0} {$count < 50 && [gets $in line] >= 0} {incr count} {
        if {$line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $slow_capacitance PF"
            set scaled 1
        }
        puts $out $line
        if {$scaled} {
            break
        }
    }
    if {!$scaled} {
        puts "eco: no capacitance unit of 1 PF in $spef.nominal"
        exit 1
    }
    fcopy $in $out
    close $in
    close $out
    file delete $spef.nominal
    read_spef -corner slow $spef
    file delete $spef
}

# Parasitics of the sign-off's extraction at both corners
# The nominal SPEF of the first round, extracted from its DEF with the kit's LEFs as the
# sign-off extracts it, is read at maximum and minimum RC (capacitance 1.12 and 0.88 times).
# Nets that the repairs of this round changed are left to the estimates.
proc read_signoff_parasitics {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $spef]
        set out [open $spef.$corner w]
        set scaled 0
        while {[gets $in line] >= 0} {
            if {!$scaled && $line eq "*C_UNIT 1 PF"} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$scaled} {
            puts "eco: no capacitance unit of 1 PF in $spef"
            exit 1
        }
        read_spef -corner $corner $spef.$corner
        file delete $spef.$corner
    }
    puts "eco: sign-off parasitics of the first round read at both corners"
}

# Drivers of the nets over a slew or capacitance limit
proc limit_misses {block} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
            continue
        }
        puts "eco: $line"
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            puts "eco: no instance $name"
            exit 1
        }
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    return $drivers
}

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_by_corner "eco: round $round, routed," $out_dir/timing_round${round}_routed.txt

# Find the drivers of nets that the routed wires bring near their limits
# A wire that the detailed router leads round a memory can be far longer than its global route,
# and once the incremental global router is started the repair sees the shorter estimate again.
# So the drivers are found on the extracted wires first, at the sign-off's slow corner, and
# upsized after the repair below.
foreach port {test_mode scan_en} {
    unset_case_analysis [get_ports $port]
}
read_slow_parasitics $out_dir/round$round.spef
set weak_drivers [limit_misses $block]
foreach port {test_mode scan_en} {
    set_case_analysis $held_value [get_ports $port]
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "eco: [dict size $weak_drivers] drivers of nets over their slew or capacitance limit at the slow corner"

# Note every cell and its master before the repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance on the extracted wires
# The scan enable tree into one lane and three bus output wires passed on the global routes and
# missed the kit's limits of 2.507 ns and 0.3 pF on their routed wires. The test controls' case
# analysis is lifted, as at placement, so that their nets are repaired too. The margins cover
# the sign-off's slow corner, which scales the extracted capacitance by 1.12.
global_route -start_incremental
remove_fillers

# Trim the memory leads on the extracted wires
# On the global routes a lead reads up to 0.07 ns away from its extracted value, which the clock
# targets are judged on, so the last round gives a memory that leads by more than 0.6 ns one more
# delay cell at its clock pin. A cell takes 0.09 to 0.13 ns, so a lead is trimmed only if that
# leaves it 0.45 ns or more ahead. One cell took as little as 0.10 ns, and the round's own reading
# of a lead came out up to 0.01 ns below the clock report's on the same wires, so a lead that one
# cell leaves over 0.59 ns gets a second.
set eco(trim_cell_delay) 0.13
set eco(trim_margin) 0.01
if {$round eq "2"} {
    lassign $cts(sram_lead) lead_low lead_high
    foreach memory [$block getInsts] {
        if {![[$memory getMaster] isBlock]} {
            continue
        }
        set registers [pin_registers $memory]
        set clock_pin [$memory findITerm A_CLK]
        set lead [expr {[mean [arrivals $registers]] - [lindex [arrivals [list $clock_pin]] 0]}]
        set start $lead
        set cells 0

        while {$cells < 2 && $lead > $lead_high - ($cells > 0 ? $eco(trim_margin) : 0.0)
                && $lead - $eco(trim_cell_delay) >= $lead_low - 0.01} {
            set net [$clock_pin getNet]
            $net setDoNotTouch 0
            $memory setDoNotTouch 0
            set box [$clock_pin getBBox]
            set unit [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $cts(delay_cell) -load_pins [get_pins [pin_name $clock_pin]] -buffer_name clock_delay \
                -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
            set buffer [driver_of [$clock_pin getNet]]
            set region [fence_of $memory]
            if {$region ne "NULL"} {
                $region addInst $buffer
            }
            foreach held [list $net [$clock_pin getNet]] {
                $held setDoNotTouch 1
            }
            $buffer setDoNotTouch 1
            incr cells
            set lead [expr {[mean [arrivals $registers]] - [lindex [arrivals [list $clock_pin]] 0]}]
        }
        if {$cells > 0} {
            puts [format "eco: memory %s leads by %.3f ns, %d delay cells at its clock pin, now %.3f ns" \
                [$memory getName] $start $cells $lead]
        }
    }
}
puts "eco: [hold_reset_trees 1] reset tree nets held against repair"
foreach port {test_mode scan_en} {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $eco(design_margin) -cap_margin $eco(design_margin)
foreach port {test_mode scan_en} {
    set_case_analysis $held_value [get_ports $port]
}

# Upsize the drivers found on the extracted wires by one step
dict for {name inst} $weak_drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
        puts "eco: $name ($master) has no drive strength in its name"
        continue
    }
    set stronger "NULL"
    foreach step {2 4 8} {
        set stronger [[ord::get_db] findMaster $family[expr {$size * $step}]]
        if {$stronger ne "NULL"} {
            break
        }
    }
    if {$stronger eq "NULL" || [$stronger getName] in $place(dont_use) || [$inst isDoNotTouch]
            || ![$inst swapMaster $stronger]} {
        puts "eco: $name ($master) is kept"
        continue
    }
    puts "eco: $name from $master to [$stronger getName]"
}

# Repair hold at both corners on the extracted wires
# Hold repair on the global routes keeps a margin of 0.1 ns, but the routed wires of a few scan
# links into the memory pin registers, whose clock comes late for the memory's lead, came out up
# to 0.2 ns faster than their estimate. scan_en is left free, so that the chain links are repaired
# too. The later rounds repair on the parasitics of the round before, extracted as the sign-off
# extracts them.
if {$round ne "1"} {
    read_signoff_parasitics $::env(ECO_SPEF)
}

# Repair setup in the last round, on the sign-off's extraction
# The place-and-route tool's extraction read a pin_data wire to strip memory 5, driven by two
# inv_1 cells through 200 fF each, 0.29 ns faster than the sign-off did, which failed the setup
# check by 0.286 ns on a layout that the flow read as met. The repair runs with scan_en held.
if {$round eq "2"} {
    repair_timing -setup -setup_margin $eco(setup_margin) -skip_last_gasp
}
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $eco(hold_margin)
set_case_analysis $held_value [get_ports scan_en]
hold_reset_trees 0
detailed_placement
check_placement -verbose

# Unroute the nets of new and resized cells
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets of new or resized cells unrouted"

# Route the changes
global_route -end_incremental
fill_rows
global_connect
detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $route(time_limit)
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
    repair_antennas $route(diode) -jumper_only
    detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $route(time_limit)
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    puts "eco: $antennas antenna violations after bridging"
}

# Save the routed design before extraction, which drops the router's patches
# The DEF of the first two rounds is extracted as the sign-off extracts it, for the next round's
# hold repair.
if {$round ne "2"} {
    write_db $out_dir/${design}_round_$round.odb
    write_def $out_dir/${design}_round_$round.def
} else {
    write_db $final_dir/$design.odb
    write_def $final_dir/$design.def
    write_verilog -remove_cells [concat $route(fill_cells) $route(decap_cells)] $final_dir/$design.v
    decap_report $block $final_dir/decap.txt eco:
}

# Count the limit misses at the slow corner
foreach port {test_mode scan_en} {
    unset_case_analysis [get_ports $port]
}
read_slow_parasitics $out_dir/round${round}_routed.spef
set misses [limit_misses $block]
puts "eco: [dict size $misses] nets over their slew or capacitance limit at the slow corner after round $round"
foreach port {test_mode scan_en} {
    set_case_analysis $held_value [get_ports $port]
}

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set suffix [expr {$round eq "2" ? "" : "_round_$round"}]
report_timing_by_corner "eco: round $round, extracted," $out_dir/timing$suffix.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths$suffix.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $out_dir/hold_paths$suffix.txt
report_design_area
report_design_area > $out_dir/area$suffix.txt
