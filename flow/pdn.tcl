# Detector power grid

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/pdn
file mkdir $out_dir

read_db $flow_dir/scan/$design.odb
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set plan [plan_geometry $block]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Reserve the bus band over the walls on Metal5
# The grid generator cuts its straps around obstructions, so temporary ones over the band keep
# every Metal5 strap off the two walls. They are removed before the design is saved. The hub
# keeps its straps because its rails need their via stacks.
lassign [bus_band $block $plan] band_low band_high
set strap_layer [[[ord::get_db] getTech] findLayer $pdn(strap_layer)]
set core [$block getCoreArea]
set bands {}
foreach {x1 x2} [list 0.0 [dict get $plan strip_w] [dict get $plan slot east] [dict get $plan width]] {
    lappend bands [odb::dbObstruction_create $block $strap_layer \
        [expr {[$core xMin] + round($x1 * $unit)}] [expr {[$core yMin] + round($band_low * $unit)}] \
        [expr {[$core xMin] + round($x2 * $unit)}] [expr {[$core yMin] + round($band_high * $unit)}]]
}

# Build the core grid of rails and pins
# The rails reach the TopMetal1 straps through via stacks. Metal5 runs parallel to the rails in
# this kit, so Metal5 straps over the rows would only cut the stacks of the other supply.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer $pdn(pin_layer) -width $pdn(pin_width) \
    -pitch $pdn(pin_pitch) -offset $pdn(pin_offset) -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $pdn(pin_layer)] -max_columns $pdn(stack_columns)

# Strap the memories' Metal4 supply pins on Metal5
define_pdn_grid -name memories -macro -cells [list {RM_IHPSG13_1P_.*}] -grid_over_boundary
add_pdn_stripe -grid memories -layer $pdn(strap_layer) -width $pdn(macro_strap_width) \
    -pitch $pdn(macro_strap_pitch) -offset [expr {$pdn(macro_strap_pitch) / 4}]
add_pdn_connect -grid memories -layers [list Metal4 $pdn(strap_layer)]
add_pdn_connect -grid memories -layers [list $pdn(strap_layer) $pdn(pin_layer)]

pdngen

# Thin the rail stacks to a checkerboard
# Each stack's TopVia1 pad blocks a third of the Metal5 tracks along its strap, and the band
# edges at the hub overflowed there. Every rail keeps a stack at every other strap of its supply,
# 151.2 um apart, and the rows alternate, so each strap keeps every other stack too. The small
# metal patches between the vias of a stack go with it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strap_step [expr {round($pdn(pin_pitch) / 2.0 * $unit)}]
set strap_origin [expr {[$core xMin] + round($pdn(pin_offset) * $unit)}]
set thinned 0
set kept 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getBlockVia] eq "NULL" || ![string match "*_4000_440_*" [[$box getBlockVia] getName]]} {
                    continue
                }
            } elseif {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5} ||
                    [$box getDX] > $strap_step / 4 || [$box getDY] > $row_height / 2} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set rail [expr {round(double($y - [$core yMin]) / $row_height) / 2}]
            set strap [expr {round(double($x - $strap_origin) / $strap_step) / 2}]
            if {($rail + $strap) % 2} {
                odb::dbSBox_destroy $box
                incr thinned
            } else {
                incr kept
            }
        }
    }
}
puts "pdn: $thinned stack shapes removed, $kept kept"

# Free the bus band for routing
foreach band $bands {
    odb::dbObstruction_destroy $band
}

# Check the supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $out_dir/$design.odb
