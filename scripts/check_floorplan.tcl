# Floorplan check of the placed design

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the placed design, or a DEF named by CHECK_DEF
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} else {
    read_db $flow_dir/place/$design.odb
    set source $flow_dir/place/$design.odb
}
puts "check: reading $source"
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set plan [plan_geometry $block]
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "check: $name ok ($detail)"
    } else {
        puts "check: $name FAILED ($detail)"
        incr failures
    }
}

proc microns {value} {
    global unit
    return [expr {$value / $unit}]
}

# Check the outline
set die_w [microns [expr {[$die xMax] - [$die xMin]}]]
set die_h [microns [expr {[$die yMax] - [$die yMin]}]]
set aspect [expr {$die_w / $die_h}]
result outline [expr {abs($aspect - $floorplan(aspect)) <= 0.01 * $floorplan(aspect)}] \
    [format "die %.2f x %.2f um, aspect %.3f against %.2f" $die_w $die_h $aspect $floorplan(aspect)]
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
    [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
result margin [expr {[tcl::mathfunc::min {*}$margins] >= $floorplan(margin)}] \
    "core to die [join [lmap margin $margins {format %.2f $margin}] {, }] um, at least $floorplan(margin)"

# Check the utilization
# Standard cells and macros over the core, fill and decap cells left out.
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[info exists scan_twin([$master getName])] && [string match $spares(prefix)* [$inst getName]]} {
        incr spare_flops
    } elseif {[info exists scan_twin([$master getName])]} {
        lappend plain_flops [$inst getName]
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
        incr flops
    }
}
set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set low [expr {0.9 * $floorplan(utilization)}]
set high [expr {1.1 * $floorplan(utilization)}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.3f of the core, planned %.2f, allowed %.3f to %.3f" $utilization $floorplan(utilization) $low $high]

# Check that every flop but the spares is a scan flop
# The spare registers stay off the chains until a metal-only fix takes one.
result scan_flops [expr {[llength $plain_flops] == 0 && $flops > 0}] \
    "$flops scan flops, [llength $plain_flops] plain ones[expr {[llength $plain_flops] ? ", such as [lindex $plain_flops 0]" : ""}], $spare_flops spare registers apart"

# Check each macro's slot and orientation
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros, 10 planned"
foreach inst $macros {
    set name [$inst getName]
    set slot [macro_slot $name]
    if {$slot eq ""} {
        result macro_slot 0 "$name fits no slot"
        continue
    }
    lassign $slot column row
    lassign [dict get $plan slot $row] y orient
    set x [dict get $plan slot $column]
    set box [$inst getBBox]
    set at_x [expr {[microns [expr {[$box xMin] - [$core xMin]}]]}]
    set at_y [expr {[microns [expr {[$box yMin] - [$core yMin]}]]}]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set ok [expr {abs($at_x - $x) < 0.01 && abs($at_y - $y) < 0.01 && [$inst getOrient] eq $orient && $placed}]
    result macro [expr {$ok}] [format "%s at %.2f %.2f %s %s, slot %s %s at %.2f %.2f %s" \
        $name $at_x $at_y [$inst getOrient] [$inst getPlacementStatus] $column $row $x $y $orient]
}

# Check that each strip memory's pins face the band of its group
# Memories g and g + 4 hold group g, and their pin edges both border band g.
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_ram\\?\[(\d+)\\?\]} $name -> index]} {
        continue
    }
    set box [$inst getBBox]
    set pin_y [microns [expr {([$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]) - [$core yMin]}]]
    set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]]
    lassign [dict get $plan band [expr {$index % 4}]] x1 y1 x2 y2
    set ok [expr {$centre_x > $x1 && $centre_x < $x2 && (abs($pin_y - $y1) < 0.01 || abs($pin_y - $y2) < 0.01)}]
    result pins_face_band $ok [format "%s pin edge at y %.2f, band %d from %.2f to %.2f" $name $pin_y [expr {$index % 4}] $y1 $y2]
}

# Check the keep-outs
# Every macro needs a hard blockage along its pin edge, and no cell may stand within the halos.
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_side [expr {[$inst getOrient] eq "R0" ? "bottom" : "top"}]
    set side [expr {round($floorplan(halo_sides) * $unit)}]
    set pins [expr {round($floorplan(halo_pins) * $unit)}]
    set depth [expr {$pin_side eq "bottom" ? [list $pins $side] : [list $side $pins]}]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $side}] [expr {[$box yMin] - [lindex $depth 0]}] \
        [expr {[$box xMax] + $side}] [expr {[$box yMax] + [lindex $depth 1]}]]
    if {$pin_side eq "bottom"} {
        set edge [list [$box xMin] [expr {max([$box yMin] - $pins, [$core yMin])}] [$box xMax] [$box yMin]]
    } else {
        set edge [list [$box xMin] [$box yMax] [$box xMax] [expr {min([$box yMax] + $pins, [$core yMax])}]]
    }
    set covered 0.0
    foreach blocked $hard {
        set part [box_overlap $edge $blocked]
        if {$part ne ""} {
            set covered [expr {$covered + [box_area $part]}]
        }
    }
    set ok [expr {[box_area $edge] > 0 && $covered >= 0.999 * [box_area $edge]}]
    result pin_keepout $ok [format "%s %s edge, %.0f%% of %.0f um under a hard blockage" \
        [$inst getName] $pin_side [expr {100.0 * $covered / max([box_area $edge], 1.0)}] $floorplan(halo_pins)]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $keepouts {
        if {[box_overlap $cell [lrange $keepout 1 end]] ne ""} {
            lappend intruders "[$inst getName] near [lindex $keepout 0]"
            break
        }
    }
}
result halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within the halos ($floorplan(halo_pins) um on the pin side, $floorplan(halo_sides) um elsewhere)[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# Check the channel under the state memory
# Only the state memory's pin registers may stand in the channel, so its fence must lie inside it.
lassign [dict get $plan channel] x1 y1 x2 y2
set channel [list [expr {[$core xMin] + round($x1 * $unit)}] [expr {[$core yMin] + round($y1 * $unit)}] \
    [expr {[$core xMin] + round($x2 * $unit)}] [expr {[$core yMin] + round($y2 * $unit)}]]
set inside 0
foreach region [$block getRegions] {
    if {[$region getName] ne "state_registers"} {
        continue
    }
    foreach fence [$region getBoundaries] {
        set box [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
        set part [box_overlap $box $channel]
        set inside [expr {$part ne "" && [box_area $part] == [box_area $box]}]
    }
}
result channel $inside [format "state register fence inside the %.0f um channel" $floorplan(channel)]

# Check the fences
# The hub holds its bus units' registers, and each memory its pin registers.
set regions [$block getRegions]
result fence_count [expr {[llength $regions] == [llength $macros] + 1}] \
    "[llength $regions] fences, one for the hub and one for each of [llength $macros] memories"
foreach region $regions {
    set members [$region getRegionInsts]
    set outside 0
    foreach inst $members {
        set box [$inst getBBox]
        set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set inside 0
        foreach fence [$region getBoundaries] {
            set part [box_overlap $cell [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]]
            if {$part ne "" && [box_area $part] == [box_area $cell]} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside
        }
    }
    result fence [expr {[llength $members] > 0 && $outside == 0}] "[$region getName] holds [llength $members] cells, $outside outside it"
}

# Check the pin sides by prefix
# The bus and its clock domain pins lie on Metal5 within the band over the wall.
lassign [bus_band $block $plan] band_low band_high
set band_low [expr {[microns [$core yMin]] + $band_low}]
set band_high [expr {[microns [$core yMin]] + $band_high}]
set sides {
    fe_* left Metal5 band
    pix_clk left Metal5 band
    pix_rst_n left Metal5 band
    acq_* right Metal5 band
    res_* top Metal4 any
    lens_* bottom Metal4 any
    core_* bottom Metal4 any
    scan_* bottom Metal4 any
    test_mode bottom Metal4 any
}
set misplaced {}
set pin_count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set rule {}
    foreach {pattern side layer span} $sides {
        if {[string match $pattern $name]} {
            set rule [list $side $layer $span]
            break
        }
    }
    if {$rule eq ""} {
        lappend misplaced "$name has no side"
        continue
    }
    lassign $rule side layer span
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            incr pin_count
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set at [expr {
                abs($x - [microns [$die xMin]]) < 1.0 ? "left" :
                abs($x - [microns [$die xMax]]) < 1.0 ? "right" :
                abs($y - [microns [$die yMin]]) < 1.0 ? "bottom" :
                abs($y - [microns [$die yMax]]) < 1.0 ? "top" : "inside"}]
            set on [[$box getTechLayer] getName]
            if {$at ne $side || $on ne $layer || ($span eq "band" && ($y < $band_low || $y > $band_high))} {
                lappend misplaced [format "%s on %s %s at %.2f %.2f" $name $at $on $x $y]
            }
        }
    }
}
result pin_sides [expr {[llength $misplaced] == 0 && $pin_count > 0}] \
    "$pin_count pin shapes, [llength $misplaced] off their side[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"

# Check the clock pin at the centre of the south edge
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set offset [expr {[microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]] - $die_w / 2}]
result core_clk_pin [expr {abs($offset) <= 5.0}] [format "%.2f um from the centre of the south edge" $offset]

# Check the routing layers
# A DEF holds no routing layer range, so then the flow's setting stands in for it.
set top_level [[$tech findLayer Metal5] getRoutingLevel]
if {[info exists ::env(CHECK_DEF)]} {
    lassign [split $floorplan(signal_layers) -] low high
    set low [[$tech findLayer $low] getRoutingLevel]
    set high [[$tech findLayer $high] getRoutingLevel]
} else {
    set low [$block getMinRoutingLayer]
    set high [$block getMaxRoutingLayer]
}
result routing_layers [expr {$low >= 1 && $high == $top_level}] "signal levels $low to $high, Metal5 is level $top_level"

# Check that no supply wire uses TopMetal2 or crosses the bus band over the walls
set top_metal [$tech findLayer TopMetal2]
set strap_layer [$tech findLayer Metal5]
set band_box [list [$core xMin] [expr {round($band_low * $unit)}] [$core xMax] [expr {round($band_high * $unit)}]]
set wall_x [list [$core xMin] [expr {[$core xMin] + round([dict get $plan strip_w] * $unit)}] \
    [expr {[$core xMax] - round([dict get $plan strip_w] * $unit)}] [$core xMax]]
set in_band 0
set on_top 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {$layer eq $top_metal} {
                incr on_top
            }
            if {$layer ne $strap_layer} {
                continue
            }
            set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            foreach {x1 x2} $wall_x {
                if {[box_overlap $box [list $x1 [lindex $band_box 1] $x2 [lindex $band_box 3]]] ne ""} {
                    incr in_band
                }
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $top_metal} {
                incr on_top
            }
        }
    }
}
result bus_band [expr {$in_band == 0}] [format "%d Metal5 supply wires in the band %.2f to %.2f um over the walls" $in_band $band_low $band_high]
result top_metal2 [expr {$on_top == 0}] "$on_top supply wires or pins on TopMetal2"

# Check the density of each planned region
dict for {region figures} [region_density $block $plan] {
    lassign $figures cells free
    set density [expr {$free > 0 ? $cells / $free : 1.0}]
    result density [expr {$free > 0 && $density <= $place(max_region_density)}] \
        [format "%s %.3f, at most %.2f" $region $density $place(max_region_density)]
}

if {$failures > 0} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all floorplan checks passed"
