# Detector global placement

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/global
file mkdir $out_dir

read_libraries
read_db $flow_dir/pdn/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set plan [plan_geometry $block]

# Find the trunk line above the core clock pin
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set taps [trunk_taps $plan]

# Fix each regional gate at its tap, with its enable register beside it
# The register is placed on the side away from the trunk, so that the trunk buffers and the
# gates of the other side keep the cells next to the trunk.
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cts(gate_master)} {
        continue
    }
    set name [$inst getName]
    set where [gate_tap $name]
    if {$where eq ""} {
        error "global: gate $name has no tap"
    }
    lassign $where tap side
    set enable_net [[$inst findITerm GATE] getNet]
    set register ""
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCE] ne "NULL"} {
            set register [$iterm getInst]
        }
    }
    if {$register eq ""} {
        error "global: no register drives the enable of $name"
    }
    set gate_width [[$inst getMaster] getWidth]
    set register_width [[$register getMaster] getWidth]
    set y [expr {[$core yMin] + round([dict get $taps $tap] * $unit)}]
    set offset [expr {round($cts(gate_offset) * $unit)}]
    if {$side < 0} {
        set gate_x [expr {$trunk_x - $offset - $gate_width}]
        set register_x [expr {$gate_x - $register_width}]
    } elseif {$side > 0} {
        set gate_x [expr {$trunk_x + $offset}]
        set register_x [expr {$gate_x + $gate_width}]
    } else {
        # The gate on the trunk line stands one row above the tap.
        set gate_x [expr {$trunk_x - $gate_width / 2}]
        set y [expr {$y + 2 * [[$inst getMaster] getHeight]}]
        set register_x [expr {$gate_x + $gate_width}]
    }
    place_on_row $block $inst $gate_x $y
    place_on_row $block $register $register_x $y
    puts [format "global: %-34s at %s tap, enable %s beside it" $name $tap [$register getName]]
    incr placed
}
if {$placed != 6} {
    error "global: placed $placed regional gates, the plan has 6"
}

# Spread the cells
global_placement -timing_driven -density $place(density)

write_db $out_dir/$design.odb
