# Utilization and region density

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the database of the stage named by UTILIZATION_STAGE
# The scan stage gives the starting utilization, the placement is held to the planned region
# density, and later stages are reported only.
set stage [expr {[info exists ::env(UTILIZATION_STAGE)] ? $::env(UTILIZATION_STAGE) : "place"}]
set source $flow_dir/$stage/$design.odb
if {![file exists $source]} {
    puts "utilization: no database $source"
    exit 1
}
puts "utilization: reading $source"
read_db $source
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
set lines {}
proc result {name ok detail} {
    global failures lines
    set line "$name [expr {$ok ? "ok" : "MISSED"}] ($detail)"
    lappend lines $line
    puts "utilization: $line"
    if {!$ok} {
        incr failures
    }
}

# Measure the utilization
# Standard cells and macros over the core area, fill cells left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set detail [format "cells %.0f um2 and macros %.0f um2 over a core of %.0f um2, %.3f" \
    $cell_area $macro_area $core_area $utilization]
if {$stage eq "scan"} {
    set low [expr {0.9 * $floorplan(utilization)}]
    set high [expr {1.1 * $floorplan(utilization)}]
    result utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%s, planned %.2f" $detail $floorplan(utilization)]
} else {
    lappend lines "utilization $detail"
    puts "utilization: $detail"
}

# Measure the density of each planned region
if {$stage ne "scan"} {
    dict for {region figures} [region_density $block [plan_geometry $block]] {
        lassign $figures cells free
        set density [expr {$free > 0 ? $cells / $free : 1.0}]
        set detail [format "%.3f, planned at most %.2f after placement" $density $place(max_region_density)]
        if {$stage eq "place"} {
            result "density $region" [expr {$free > 0 && $density <= $place(max_region_density)}] $detail
        } else {
            lappend lines "density $region $detail"
            puts "utilization: density $region $detail"
        }
    }
}

set report [open $flow_dir/$stage/utilization.txt w]
puts $report "Utilization of $source"
puts $report [join $lines \n]
close $report

if {$failures > 0} {
    puts "utilization: $failures figures missed their targets"
    exit 1
}
puts "utilization: every figure met its target"
