# Detector spare cells

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/spares
file mkdir $out_dir

read_db $flow_dir/pdn/$design.odb
set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Collect what an island must keep clear of
# Macros, their keep-outs and the pin-register fences are kept clear, and so are the core trunk
# and the clock pins, where the trunk buffers, regional gates and clock muxes are placed later. An
# island may stand wholly inside the hub's fence, and then joins it.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$region getName] in $spares(fences)} {
            dict lappend fences [$region getName] $corners
        } else {
            lappend obstacles $corners
        }
    }
}
set clearance [expr {round($spares(trunk_clearance) * $unit)}]
foreach port {core_clk pix_clk lens_clk scan_clk} {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend obstacles [list [expr {[$pin xMin] - $clearance}] [expr {[$pin yMin] - $clearance}] \
        [expr {[$pin xMax] + $clearance}] [expr {[$pin yMax] + $clearance}]]
}
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
lappend obstacles [list [expr {$trunk_x - $clearance}] [$core yMin] [expr {$trunk_x + $clearance}] [$core yMax]]

# Note the row spans at each height
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc on_rows {x y width rows} {
    global row_spans row_height
    for {set line 0} {$line < $rows} {incr line} {
        set height [expr {$y + $line * $row_height}]
        set covered 0
        if {[dict exists $row_spans $height]} {
            foreach span [dict get $row_spans $height] {
                if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
                    set covered 1
                }
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}

# Lay out one island in rows
# Each row holds cells up to the island width, the tie cells first.
set cells {}
set inputs 0
foreach {master count} $spares(mix) {
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "spares: no master $master"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells $master
    }
    foreach mterm [$cell_master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            incr inputs $count
        }
    }
}
set tie_count [expr {($inputs + $spares(tie_fanout) - 1) / $spares(tie_fanout)}]
set cells [concat [lrepeat $tie_count $spares(tie)] $cells]
set island_width [expr {round($spares(width) * $unit)}]
set layout {}
set row 0
set x 0
set width 0
foreach master $cells {
    set cell_width [[$db findMaster $master] getWidth]
    if {$x > 0 && $x + $cell_width > $island_width} {
        incr row
        set x 0
    }
    lappend layout [list $master $x $row]
    incr x $cell_width
    set width [expr {max($width, $x)}]
}
set island_rows [expr {$row + 1}]
set island_height [expr {$island_rows * $row_height}]
puts [format "spares: %d cells an island in %d rows, %.2f x %.2f um, %d inputs on %d tie cells" \
    [llength $cells] $island_rows [expr {$width / $unit}] [expr {$island_height / $unit}] $inputs $tie_count]

proc inside {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other a1 b1 a2 b2
        if {$x1 >= $a1 && $x2 <= $a2 && $y1 >= $b1 && $y2 <= $b2} {
            return 1
        }
    }
    return 0
}

proc overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
            return 1
        }
    }
    return 0
}

# Find a free spot near each grid point
# The search runs outward in rings 6 um apart, and the spot snaps to the row and site grid.
set margin [expr {round($spares(clearance) * $unit)}]
set step [expr {round(6.0 * $unit)}]
set islands {}
set taken {}
set core_w [expr {[$core xMax] - [$core xMin]}]
set core_h [expr {[$core yMax] - [$core yMin]}]
for {set column 0} {$column < $spares(columns)} {incr column} {
    for {set line 0} {$line < $spares(rows)} {incr line} {
        set centre_x [expr {[$core xMin] + round(($column + 0.5) * $core_w / $spares(columns))}]
        set centre_y [expr {[$core yMin] + round(($line + 0.5) * $core_h / $spares(rows))}]
        set best ""
        for {set ring 0} {$ring <= 60 && ($best eq "" || $ring <= $best_distance)} {incr ring} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                set range [list -$ring $ring]
                if {abs($dx) == $ring} {
                    set range {}
                    for {set value -$ring} {$value <= $ring} {incr value} {
                        lappend range $value
                    }
                }
                foreach dy $range {
                    set x [expr {$centre_x + $dx * $step - $width / 2}]
                    set y [expr {$centre_y + $dy * $step - $island_height / 2}]
                    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
                    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
                    if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] ||
                            $y + $island_height > [$core yMax]} {
                        continue
                    }
                    set box [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $width + $margin}] \
                        [expr {$y + $island_height + $margin}]]
                    if {[overlaps $box $obstacles] || [overlaps $box $taken]} {
                        continue
                    }
                    set split 0
                    set fenced 0
                    dict for {fence fence_boxes} $fences {
                        if {[overlaps $box $fence_boxes]} {
                            set fenced 1
                            if {![inside $box $fence_boxes]} {
                                set split 1
                            }
                        }
                    }
                    if {$split} {
                        continue
                    }
                    if {![on_rows $x $y $width $island_rows]} {
                        continue
                    }
                    set distance [expr {hypot($dx, $dy)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best [list $x $y]
                        set best_distance $distance
                    }
                }
            }
        }
        set found $best
        if {$found eq ""} {
            error "spares: no free spot near grid point $column $line"
        }
        lassign $found x y
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $island_height}]]
        lappend islands [list [format "%02d" [llength $islands]] $x $y]
    }
}

# Place and tie the islands
# A spare stays fixed from here on, and every cell but a flop is held against repair. The tree
# builder stops on a held flop, so the flops are fixed only.
set list_file [open $out_dir/spares.txt w]
puts $list_file "# island cell master x_um y_um orient"
set area 0.0
set count 0
foreach island $islands {
    lassign $island number island_x island_y
    set tie_nets {}
    set tie_loads 0
    set members {}
    set index 0
    foreach entry $layout {
        lassign $entry master x row
        set kind [string map {sg13g2_ {}} $master]
        set name [format "%si%s_%s_%d" $spares(prefix) $number $kind $index]
        incr index
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        place_on_row $block $inst [expr {$island_x + $x}] [expr {$island_y + $row * $row_height}]
        lappend members $inst
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $unit / $unit}]
        incr count
        if {$master eq $spares(tie)} {
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm L_LO] connect $net
            lappend tie_nets $net
        }
    }
    foreach inst $members {
        if {[[$inst getMaster] getName] eq $spares(tie)} {
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                continue
            }
            set net [lindex $tie_nets [expr {$tie_loads / $spares(tie_fanout)}]]
            $iterm connect $net
            incr tie_loads
        }
        if {![string match *dfrbpq* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    # Join the fence that the island lies in
    set joined ""
    dict for {fence fence_boxes} $fences {
        if {[inside [list $island_x $island_y [expr {$island_x + $width}] [expr {$island_y + $island_height}]] $fence_boxes]} {
            set joined $fence
            foreach inst $members {
                [$block findRegion $fence] addInst $inst
            }
        }
    }
    foreach inst $members {
        lassign [$inst getLocation] x y
        puts $list_file [format "%s %s %s %.3f %.3f %s" $number [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / $unit}] [expr {$y / $unit}] [$inst getOrient]]
    }
    puts [format "spares: island %s at %.1f %.1f um%s" $number [expr {($island_x - [$core xMin]) / $unit}] \
        [expr {($island_y - [$core yMin]) / $unit}] [expr {$joined ne "" ? ", in the fence $joined" : ""}]]
}
close $list_file
global_connect
puts [format "spares: %d islands, %d cells, %.0f um2" [llength $islands] $count $area]

write_db $out_dir/$design.odb
