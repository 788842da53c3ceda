# Spare cell check

source [file join [file dirname [info script]] .. flow settings.tcl]
set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$flow_dir/final/$design.odb"}]
set list_file [expr {[info exists ::env(SPARES_LIST)] ? $::env(SPARES_LIST) : "$flow_dir/spares/spares.txt"}]
set report_file [expr {[info exists ::env(SPARES_REPORT)] ? $::env(SPARES_REPORT) : "$flow_dir/final/spare_check.txt"}]

read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Read the islands as placed
set listed {}
set file [open $list_file]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line island name master x y orient
    dict set listed $name [list $island $master $x $y $orient]
}
close $file
if {[dict size $listed] == 0} {
    puts "check-spares: FAIL, $list_file lists no spare cell"
    exit 1
}
puts "check-spares: [dict size $listed] spare cells listed in $list_file"

# Read the spares that a metal change put to use
set in_use {}
if {[info exists ::env(SPARES_USED)]} {
    set file [open $::env(SPARES_USED)]
    foreach line [split [read $file] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line role name
        if {![dict exists $listed $name]} {
            puts "check-spares: FAIL, $name in $::env(SPARES_USED) is no listed spare"
            exit 1
        }
        dict set in_use $name $role
    }
    close $file
    puts "check-spares: [dict size $in_use] spares in use, listed in $::env(SPARES_USED)"
}

# Check places, ties and open outputs
proc spare_faults {block listed} {
    global spares unit in_use
    set faults {}
    set found 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $spares(prefix)* $name]} {
            continue
        }
        incr found
        if {![dict exists $listed $name]} {
            lappend faults "$name is not in the list"
            continue
        }
        lassign [dict get $listed $name] island master x y orient
        lassign [$inst getLocation] inst_x inst_y
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is a [[$inst getMaster] getName], listed as $master"
        }
        if {abs($inst_x / $unit - $x) > 0.001 || abs($inst_y / $unit - $y) > 0.001 || [$inst getOrient] ne $orient} {
            lappend faults [format "%s moved from %.3f %.3f %s to %.3f %.3f %s" $name $x $y $orient \
                [expr {$inst_x / $unit}] [expr {$inst_y / $unit}] [$inst getOrient]]
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[dict exists $in_use $name]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && ($net eq "NULL" || [string match $spares(prefix)*tielo* [$net getName]])} {
                    lappend faults "$name/[[$iterm getMTerm] getName] is listed in use but is still tied"
                }
            }
            continue
        }
        set tie [expr {[[$inst getMaster] getName] eq $spares(tie)}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                }
                if {$driver eq "" || [[$driver getMaster] getName] ne $spares(tie) ||
                        ![string match $spares(prefix)* [$driver getName]]} {
                    lappend faults "$name/$pin is not held by a spare tie cell"
                }
            } elseif {$tie} {
                set loads 0
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        incr loads
                        if {![string match $spares(prefix)* [[$other getInst] getName]]} {
                            lappend faults "$name drives [[$other getInst] getName], which is no spare"
                        }
                    }
                }
                if {$loads > $spares(tie_fanout)} {
                    lappend faults "$name holds $loads inputs, at most $spares(tie_fanout)"
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend faults "$name/$pin is connected"
            }
        }
    }
    if {$found != [dict size $listed]} {
        lappend faults "$found spare cells in the layout, [dict size $listed] listed"
    }
    return $faults
}

set faults [spare_faults $block $listed]
foreach fault [lrange $faults 0 19] {
    puts "check-spares: $fault"
}

# Measure the reach from every cell to its nearest island
set islands {}
dict for {name entry} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set island [lindex $entry 0]
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] x1 y1 x2 y2
        dict set islands $island [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set centres {}
dict for {island box} $islands {
    lassign $box x1 y1 x2 y2
    lappend centres [list [expr {($x1 + $x2) / 2.0 / $unit}] [expr {($y1 + $y2) / 2.0 / $unit}]]
}
set regions [dict get [plan_geometry $block] region]

proc region_at {regions x y} {
    set where other
    dict for {region boxes} $regions {
        foreach {x1 y1 x2 y2} $boxes {
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set where $region
            }
        }
    }
    return $where
}
set reach {}
set worst_cell {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[string match $spares(prefix)* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set nearest ""
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set where [region_at $regions [expr {$x - [$core xMin] / $unit}] [expr {$y - [$core yMin] / $unit}]]
    if {[$inst getRegion] ne "NULL" && [dict exists $spares(far_fences) [[$inst getRegion] getName]]} {
        set where "fence [[$inst getRegion] getName]"
    }
    if {![dict exists $reach $where] || $nearest > [dict get $reach $where]} {
        dict set reach $where $nearest
        dict set worst_cell $where [$inst getName]
    }
}

# Report the islands and the reach by region
set report [open $report_file w]
puts $report [format "spare cells %d in %d islands, %.0f um2, %.2f%% of the other standard cells (%.0f um2)" \
    [dict size $listed] [dict size $islands] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
set spacing {}
foreach centre $centres {
    set nearest ""
    foreach other $centres {
        if {$other eq $centre} {
            continue
        }
        set distance [expr {hypot([lindex $centre 0] - [lindex $other 0], [lindex $centre 1] - [lindex $other 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    lappend spacing $nearest
}
puts $report [format "island spacing to the nearest island: %.0f to %.0f um" \
    [tcl::mathfunc::min {*}$spacing] [tcl::mathfunc::max {*}$spacing]]
puts $report ""
puts $report "region                   farthest (um)  limit  cell"
dict for {region distance} $reach {
    set bound $spares(reach)
    if {[regexp {^fence (.*)$} $region -> fence]} {
        set bound [dict get $spares(far_fences) $fence]
    }
    puts $report [format "%-24s %10.1f  %-6.0f %s" $region $distance $bound [dict get $worst_cell $region]]
    if {$distance > $bound} {
        lappend faults [format "a cell of %s lies %.1f um from the nearest island, at most %.0f" $region $distance $bound]
    }
}

# Count the spares left by region
set left {}
set taken {}
dict for {name entry} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set where [region_at $regions [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit - [$core xMin] / $unit}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit - [$core yMin] / $unit}]]
    if {[dict exists $in_use $name]} {
        dict incr taken $where
    } else {
        dict incr left $where
        if {[lindex $entry 1] eq "sg13g2_dfrbpq_1"} {
            dict incr left "$where registers"
        }
    }
}
puts $report ""
puts $report "region                   in use   left  registers left"
foreach region [concat [lsort [dict keys $regions]] other] {
    foreach dictionary {taken left} {
        if {![dict exists [set $dictionary] $region]} {
            dict set $dictionary $region 0
        }
    }
    set registers [expr {[dict exists $left "$region registers"] ? [dict get $left "$region registers"] : 0}]
    puts $report [format "%-24s %6d %6d  %6d" $region [dict get $taken $region] [dict get $left $region] $registers]
}
close $report
set file [open $report_file]
puts [read $file]
close $file

# Show that a moved spare fails the check
if {[info exists ::env(SPARES_SELFTEST)] && $::env(SPARES_SELFTEST) eq "1" && [llength $faults] == 0} {
    set moved [$block findInst [lindex [dict keys $listed] 0]]
    set status [$moved getPlacementStatus]
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + 480}] $y
    $moved setPlacementStatus $status
    set broken [spare_faults $block $listed]
    $moved setPlacementStatus PLACED
    $moved setLocation $x $y
    $moved setPlacementStatus $status
    if {[llength $broken] == 0} {
        lappend faults "self-test: [$moved getName] moved by 0.48 um and the check passed"
    } else {
        puts "check-spares: self-test, [$moved getName] moved by 0.48 um is caught: [lindex $broken 0]"
    }
}

if {[llength $faults] > 0} {
    puts "check-spares: FAIL, [llength $faults] faults"
    exit 1
}
puts "check-spares: PASS"
