# Detector floorplan

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/floorplan
file mkdir $out_dir

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_libraries
read_verilog $flow_dir/synth/$design.v
link_design $design
read_sdc $func_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Measure the netlist, every flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists scan_twin([$master getName])]} {
        set master [$db findMaster $scan_twin([$master getName])]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set drift [expr {100.0 * ($cell_area - $floorplan(cell_area)) / $floorplan(cell_area)}]
puts [format "floorplan: cells %.0f um2 against %.0f planned (%+.1f%%), macros %.0f um2" \
    $cell_area $floorplan(cell_area) $drift $macro_area]

# Size the die at the planned utilization and aspect
# The aspect holds for the die, so the core is solved from (w + 2m) = aspect (h + 2m) and w h = area.
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_row [$found getHeight]
        set site_width [$found getWidth]
    }
}
set core_area [expr {($floorplan(cell_area) + $macro_area) / $floorplan(utilization)}]
set skew [expr {2.0 * $floorplan(margin) * ($floorplan(aspect) - 1.0)}]
set core_h [expr {(-$skew + sqrt($skew * $skew + 4.0 * $floorplan(aspect) * $core_area)) / (2.0 * $floorplan(aspect))}]
set core_w [expr {$core_area / $core_h}]
set core_h [expr {round($core_h * $unit / $site_row) * $site_row / $unit}]
set core_w [expr {round($core_w * $unit / $site_width) * $site_width / $unit}]
set margin_x [expr {ceil($floorplan(margin) * $unit / $site_width) * $site_width / $unit}]
set margin_y [expr {ceil($floorplan(margin) * $unit / $site_row) * $site_row / $unit}]
set margin [expr {max($margin_x, $margin_y)}]
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (aspect %.3f)" $core_w $core_h $die_w $die_h [expr {$die_w / $die_h}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $platform/make_tracks.tcl
set plan [plan_geometry $block]

# Place the macros by slot
# Slots are core-relative, and a macro whose name fits no slot stops the run.
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set slot [macro_slot $name]
    if {$slot eq ""} {
        error "floorplan: macro $name has no slot"
    }
    lassign $slot column row
    lassign [dict get $plan slot $row] y orient
    set x [dict get $plan slot $column]
    place_macro -macro_name $name -location [list [expr {$margin + $x}] [expr {$margin + $y}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
    puts [format "floorplan: %-44s %-6s %-12s %s" $name $column $row $orient]
}
if {$placed != 10} {
    error "floorplan: placed $placed macros, the plan has 10"
}

# Cut the rows round the macros
cut_rows -halo_width_x $floorplan(halo_sides) -halo_width_y $floorplan(halo_sides)

# Keep the pin edges of the macros clear
# The pin-side keep-out leaves room for about 350 pin wires to fan out on Metal2 and Metal3
# before they meet a cell. It ends on a row boundary, so no row is left half blocked.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] / $unit - $floorplan(halo_sides), $margin)}]
    set x2 [expr {min([$box xMax] / $unit + $floorplan(halo_sides), $margin + $core_w)}]
    set depth $floorplan(halo_pins)
    if {[$inst getOrient] eq "R0"} {
        set y2 [expr {[$box yMin] / $unit}]
        set y1 [expr {$margin + floor(($y2 - $depth - $margin) * $unit / $site_row) * $site_row / $unit}]
        set y1 [expr {max($y1, $margin)}]
    } else {
        set y1 [expr {[$box yMax] / $unit}]
        set y2 [expr {$margin + ceil(($y1 + $depth - $margin) * $unit / $site_row) * $site_row / $unit}]
        set y2 [expr {min($y2, $margin + $core_h)}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
    set keepout_end([$inst getName]) [expr {[$inst getOrient] eq "R0" ? $y1 : $y2}]
}

# Thin the cells at the inner ends of the strip memory walls
# Every wire between the north and south bands that does not cross the hub passes the ends of
# the walls, and the memories' pin wires fan out beside them, so global routing overflowed there
# by one track on a few gcell edges. The cells in a box round each inner end are held to half
# the density.
set wall_boxes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $floorplan(strip_pattern) [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / $unit}]
    set x_max [expr {[$box xMax] / $unit}]
    set inner [expr {$x_min - $margin < $margin + $core_w - $x_max ? $x_max : $x_min}]
    set x1 [expr {max($inner - $floorplan(wall_end_reach), $margin)}]
    set x2 [expr {min($inner + $floorplan(wall_end_reach), $margin + $core_w)}]
    set y1 [expr {max([$box yMin] / $unit - $floorplan(wall_end_depth), $margin)}]
    set y2 [expr {min([$box yMax] / $unit + $floorplan(wall_end_depth), $margin + $core_h)}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $floorplan(wall_end_density)
    incr wall_boxes
}
puts "floorplan: $wall_boxes wall ends held to $floorplan(wall_end_density)% density"

# Fence cells whose names match a pattern into a box, in microns
# Only the fenced cells may then stand in the box.
proc fence_cells {name box pattern} {
    global unit
    set block [ord::get_db_block]
    lassign $box x1 y1 x2 y2
    set fence [odb::dbRegion_create $block $name]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            $fence addInst $inst
        }
    }
    set count [llength [$fence getRegionInsts]]
    puts [format "floorplan: fence %-16s %5d cells in %.2f %.2f %.2f %.2f" $name $count $x1 $y1 $x2 $y2]
    if {$count == 0} {
        error "floorplan: fence $name holds no cells"
    }
}

# Fence the hub for the bus
# Only the pix clock mux, the bus stages, the tap and the FIFO keep their registers in the
# centre at wall height, where the 144 bus wires cross from stage 1 to stage 2.
lassign [dict get $plan region hub] x1 y1 x2 y2
fence_cells hub [list [expr {$margin + $x1}] [expr {$margin + $y1}] [expr {$margin + $x2}] [expr {$margin + $y2}]] \
    $floorplan(hub_units)

# Fence each memory's pin registers at its pin edge
# A read leaves the memory about 0.45 ns before the next edge, so every pin register stays in a
# strip just beyond the pin keep-out. The state memory's strip fills what the channel leaves.
set depth [expr {ceil($floorplan(pin_register_depth) * $unit / $site_row) * $site_row / $unit}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set edge $keepout_end($name)
    set y1 [expr {[$inst getOrient] eq "R0" ? $edge - $depth : $edge}]
    set y2 [expr {$y1 + $depth}]
    if {[regexp {g_ram\\?\[(\d+)\\?\]} $name -> index]} {
        set fence_name pin_registers_$index
        set pattern [format $floorplan(strip_registers) $index]
    } elseif {[lindex [macro_slot $name] 1] eq "state"} {
        set fence_name state_registers
        set pattern $floorplan(state_registers)
        set y2 $edge
        set low [expr {[lindex [dict get $plan channel] 1] + $floorplan(halo_sides)}]
        set y1 [expr {$margin + ceil($low * $unit / $site_row) * $site_row / $unit}]
    } else {
        set fence_name calibration_registers
        set pattern $floorplan(calibration_registers)
    }
    fence_cells $fence_name [list [expr {[$box xMin] / $unit}] $y1 [expr {[$box xMax] / $unit}] $y2] $pattern
}

# Set the routing layers
set_routing_layers -signal $floorplan(signal_layers)

# Place the pins where release 1.1 has them
# The chip places the block by these pins, so every layout keeps them. flow/pins.txt holds each
# port's shapes from the release 1.2 layout (release 1.1 in metal), written by make
# pin-positions. Those pins were placed by side: the bus and the pix_clk domain pins on the
# Metal5 tracks of the band over the west and east walls, the result link on the north edge, the
# lens port and core reset south-east of the core clock at the south centre, and the test pins
# south-west of it.
lassign [bus_band $block $plan] band_low band_high band_tracks band_pitch
puts [format "floorplan: bus band %.2f to %.2f um, %d tracks of %.2f um" $band_low $band_high $band_tracks $band_pitch]
set pin_file $project/flow/pins.txt
set pins [open $pin_file]
set shapes {}
while {[gets $pins line] >= 0} {
    if {[regexp {^# database_units (\d+)} $line -> units]} {
        if {$units != [$block getDbUnitsPerMicron]} {
            error "floorplan: $pin_file is in $units units a micron, the block in [$block getDbUnitsPerMicron]"
        }
        continue
    }
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 6} {
        error "floorplan: cannot read '$line' in $pin_file"
    }
    dict lappend shapes [lindex $line 0] [lrange $line 1 end]
}
close $pins
set tech [[ord::get_db] getTech]
set placed 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    if {![dict exists $shapes $name]} {
        error "floorplan: port $name has no pin in $pin_file"
    }
    foreach bpin [$term getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $term]
    foreach shape [dict get $shapes $name] {
        lassign $shape layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "floorplan: no layer $layer_name for port $name"
        }
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus FIRM
    dict unset shapes $name
    incr placed
}
if {[dict size $shapes] > 0} {
    error "floorplan: $pin_file names ports that the design lacks: [dict keys $shapes]"
}
puts "floorplan: $placed ports placed from $pin_file"

# Give every tie load its own tie cell
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation $floorplan(tie_separation) $tie
}

# Report and save
report_design_area
write_db $out_dir/$design.odb
