# Detector global placement

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/global
file mkdir $out_dir

read_libraries
read_db $flow_dir/spares/$design.odb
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
foreach inst [regional_gates] {
    set name [$inst getName]
    lassign [gate_tap $name] tap side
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
if {$placed != $cts(gate_count)} {
    error "global: placed $placed regional gates, the plan has $cts(gate_count)"
}

# Fix the core and lens clock muxes beside their pins
# The south lane's guide keeps other cells out of the centre of the south edge, and the placer
# then put each mux some 700 um from its pin, which added that wire twice to the insertion.
foreach port {core_clk lens_clk} {
    set mux [clock_mux_of $port]
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$mux getMaster] getWidth] / 2}]
    place_on_row $block $mux $x [$core yMin]
    puts [format "global: %-34s beside the %s pin" [$mux getName] $port]
}

# Fix the core reset synchronizer beside its pin
# The reset port reaches every stage, and with the stages where the placer put them, 900 um
# east of the pin, the wire took twelve repair buffers and most of the shift mode's reset
# bound. The stages stand in two rows of eight just north of the pin, clear of the clock mux.
set reset_pin [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set stages {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core_reset_sync\.stage\\?\[(\d+)\\?\]} [$inst getName] -> index]
            && [$inst findITerm Q] ne "NULL"} {
        dict set stages $index $inst
    }
}
if {[dict size $stages] != 16} {
    error "global: [dict size $stages] core reset synchronizer stages, the plan has 16"
}
set stages [lmap index [lsort -integer [dict keys $stages]] {dict get $stages $index}]
set stage_width [[[lindex $stages 0] getMaster] getWidth]
set stage_height [[[lindex $stages 0] getMaster] getHeight]
set stage_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
for {set index 0} {$index < 16} {incr index} {
    set x [expr {$stage_x + ($index % 8) * $stage_width}]
    set y [expr {[$core yMin] + (2 + $index / 8) * $stage_height}]
    place_on_row $block [lindex $stages $index] $x $y
}
puts "global: 16 core reset synchronizer stages beside the core_rst_n pin"

# Guide each lane into its planned region
# The guides hold only during global placement. They are removed after it, so that the buffers
# that repair adds to a lane's nets may stand beside them, which a lasting fence would forbid.
set guides {}
foreach {name pattern} $place(lane_guides) {
    set guide [odb::dbRegion_create $block guide_$name]
    $guide setRegionType EXCLUSIVE
    foreach {x1 y1 x2 y2} [dict get $plan region $name] {
        odb::dbBox_create $guide [expr {[$core xMin] + round($x1 * $unit)}] [expr {[$core yMin] + round($y1 * $unit)}] \
            [expr {[$core xMin] + round($x2 * $unit)}] [expr {[$core yMin] + round($y2 * $unit)}]
    }
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && [regexp $pattern [$inst getName]]} {
            $guide addInst $inst
        }
    }
    puts [format "global: guide %-8s %6d cells in %s" $name [llength [$guide getRegionInsts]] \
        [lmap value [dict get $plan region $name] {format %.2f $value}]]
    if {[llength [$guide getRegionInsts]] == 0} {
        error "global: guide $name holds no cells"
    }
    lappend guides $guide
}

# Hold the stages of every synchronizer together
# A first stage whose input net also carries a domain's reset was pulled toward that net's loads,
# 750 um from its second stage, and the placer's repair then put a buffer between the two. The
# nets between stages are held against buffering here, and each first stage is moved beside its
# second stage once the cells are spread.
set stage_pairs {}
set held_stage_nets {}
foreach inst [$block getInsts] {
    if {![regexp $scan(sync_stages) [$inst getName]] || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    $net setDoNotTouch 1
    lappend held_stage_nets $net
    if {[string match *first_stage* [$inst getName]]} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                lappend stage_pairs $inst [$iterm getInst]
            }
        }
    }
}
puts "global: [expr {[llength $stage_pairs] / 2}] synchronizer first stages paired with their second stages"
if {[llength $stage_pairs] == 0} {
    error "global: no synchronizer first stage found"
}

# Spread the cells
global_placement -timing_driven -density $place(density)

foreach {first second} $stage_pairs {
    lassign [$second getLocation] x y
    $first setOrient [$second getOrient]
    $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
}
foreach net $held_stage_nets {
    $net setDoNotTouch 0
}

foreach guide $guides {
    odb::dbRegion_destroy $guide
}

write_db $out_dir/$design.odb
