# Detector hold repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/eco
set final_dir $flow_dir/final
file mkdir $out_dir $final_dir

read_corner_libraries
read_db $flow_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_by_corner {eco: routed,} $out_dir/timing_routed.txt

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
foreach port {test_mode scan_en} {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $eco(design_margin) -cap_margin $eco(design_margin)
foreach port {test_mode scan_en} {
    set_case_analysis 0 [get_ports $port]
}

# Repair hold at both corners on the extracted wires
# Hold repair on the global routes keeps a margin of 0.1 ns, but the routed wires of a few scan
# links into the memory pin registers, whose clock comes late for the memory's lead, came out up
# to 0.2 ns faster than their estimate. scan_en is left free, so that the chain links are repaired
# too. Setup is not repaired here, since the routed layout meets it.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco(hold_margin)
set_case_analysis 0 [get_ports scan_en]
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
filler_placement $route(fill_cells)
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
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $route(fill_cells) $final_dir/$design.v

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_by_corner {eco: extracted,} $out_dir/timing.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $out_dir/hold_paths.txt
report_design_area
report_design_area > $out_dir/area.txt
