# Flow settings by stage

# Design and folders
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set project [file normalize [file join [file dirname [info script]] ..]]

# Kit views
# The memories' views come from the kit's own folder, because the platform copy of their Liberty
# gives the outputs a capacitance limit of 6.4e-14 pF, which puts two buffers on every read path.
set sram_dir $::env(SRAM_DIR)
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set strip_master RM_IHPSG13_1P_256x64_c2_bm_bist
set state_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $strip_master $state_master]
set site CoreSite

# Constraints
set func_sdc $project/constraints/func.sdc
set shift_sdc $project/constraints/shift.sdc

# Floorplan
# The outline is fixed from the standard-cell area of the first full synthesis (144,027 cells),
# with every flop counted as its scan twin. The floorplan stage reports how far the netlist has
# moved from it.
set floorplan(cell_area) 2406000.0
set floorplan(utilization) 0.62
set floorplan(aspect) 1.6
set floorplan(margin) 30.0
set floorplan(channel) 70.0
set floorplan(halo_pins) 40.0
set floorplan(halo_sides) 10.0
set floorplan(signal_layers) Metal2-Metal5
set floorplan(pin_layer_ew) Metal5
set floorplan(pin_layer_ns) Metal4
set floorplan(tie_separation) 5.0

# Macro names
set floorplan(strip_pattern) {*u_strip_memory*g_ram*}
set floorplan(state_pattern) {*u_state_ram*}
set floorplan(calibration_pattern) {*u_calibration_ram*}

# Bus over the wall
# The band holds the 144 bus wires and the two pix_clk domain pins beside them, with a quarter
# of spare tracks for the router.
set floorplan(bus_wires) 146
set floorplan(bus_spare) 1.25

# Fences
# The hub keeps the registers of the bus units, and each memory's pin registers stay at its pin
# edge. A strip memory's wrapper holds 138 registers, about 7,000 um2, which a strip of 785 x
# 22.7 um beyond the keep-out holds at about 40% density.
set floorplan(hub_units) {^u_(pix_clock_mux|bus_stage|pixel_tap|strip_fifo)\.}
set floorplan(strip_registers) {^u_strip_memory\.g_ram\\?\[%d\\?\]\.}
set floorplan(state_registers) {^u_demodulator\.state_(enable|write|address|write_data|read)(\\?\[|\$)}
set floorplan(calibration_registers) {^u_demodulator\.calibration_(enable|write|address|write_data|read)(\\?\[|\$)}
set floorplan(pin_register_depth) 22.0

# Scan flop swap
array set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan(enable_port) scan_en
set scan(chains) {core_clk 13 pix_clk 2 lens_clk 1}

# Power grid
# The memory straps lie four rows apart, so the 38.8 um VDD! pin field of every memory gets at
# least two of them whichever way the memory is flipped.
set pdn(rail_width) 0.44
set pdn(strap_layer) Metal5
set pdn(macro_strap_width) 2.2
set pdn(macro_strap_pitch) 15.12
set pdn(pin_layer) TopMetal1
set pdn(pin_width) 4.0
set pdn(pin_pitch) 75.6
set pdn(pin_offset) 37.8

# Placement
set place(density) 0.65
set place(max_region_density) 0.70
set place(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set place(reset_stages) {^u_(core|pix|lens)_reset_sync\.stage}
set place(reset_passes) {^sg13g2_(buf|inv|or2)_}

# Kit views for timing
proc read_libraries {} {
    global cell_lib sram_dir macro_masters
    read_liberty $cell_lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
    }
}

# Plan of the core in microns, from the core size and the macro masters
proc plan_geometry {block} {
    global floorplan strip_master state_master
    set db [ord::get_db]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set width [expr {([$core xMax] - [$core xMin]) / $unit}]
    set height [expr {([$core yMax] - [$core yMin]) / $unit}]
    set strip [$db findMaster $strip_master]
    set state [$db findMaster $state_master]
    set strip_w [expr {[$strip getWidth] / $unit}]
    set strip_h [expr {[$strip getHeight] / $unit}]
    set state_w [expr {[$state getWidth] / $unit}]
    set state_h [expr {[$state getHeight] / $unit}]
    set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $unit}]
    set seam [expr {round($height / 2.0 / $row) * $row}]
    set centre_x [expr {round(($width - $state_w) / 2.0 / 0.48) * 0.48}]

    dict set plan width $width
    dict set plan height $height
    dict set plan seam $seam
    dict set plan strip_w $strip_w
    dict set plan strip_h $strip_h

    # Macro slots: lower-left corner and orientation
    dict set plan slot west 0.0
    dict set plan slot east [expr {$width - $strip_w}]
    dict set plan slot centre $centre_x
    dict set plan slot north [list [expr {$height - $strip_h}] R0]
    dict set plan slot south [list 0.0 MX]
    dict set plan slot wall_upper [list $seam MX]
    dict set plan slot wall_lower [list [expr {$seam - $strip_h}] R0]
    dict set plan slot state [list [expr {$height - $state_h}] R0]
    dict set plan slot calibration [list [expr {$height - 2 * $state_h - $floorplan(channel)}] R0]

    # Planned regions: x1 y1 x2 y2
    set west_end $strip_w
    set east_start [expr {$width - $strip_w}]
    set lane_north_low [expr {$seam + $strip_h}]
    set lane_north_high [expr {$height - $strip_h}]
    set lane_south_low $strip_h
    set lane_south_high [expr {$seam - $strip_h}]
    dict set plan region lane_0 [list 0.0 $lane_north_low $west_end $lane_north_high]
    dict set plan region lane_1 [list $east_start $lane_north_low $width $lane_north_high]
    dict set plan region lane_2 [list 0.0 $lane_south_low $west_end $lane_south_high]
    dict set plan region lane_3 [list $east_start $lane_south_low $width $lane_south_high]
    dict set plan region hub [list $west_end $lane_south_high $east_start $lane_north_low]
    dict set plan region centre_north [list $west_end $lane_north_low $east_start $height]
    dict set plan region centre_south [list $west_end 0.0 $east_start $lane_south_high]
    set channel_low [expr {$height - $state_h - $floorplan(channel)}]
    dict set plan channel [list $centre_x $channel_low [expr {$centre_x + $state_w}] [expr {$height - $state_h}]]
    return $plan
}

# Slot of a macro, from its instance name: column and row
proc macro_slot {name} {
    global floorplan
    if {[string match $floorplan(state_pattern) $name]} {
        return {centre state}
    }
    if {[string match $floorplan(calibration_pattern) $name]} {
        return {centre calibration}
    }
    if {[string match $floorplan(strip_pattern) $name] && [regexp {g_ram\\?\[(\d+)\\?\]} $name -> index]} {
        set column [expr {$index % 2 ? "east" : "west"}]
        set row [lindex {north south wall_upper wall_lower} [expr {$index / 2}]]
        return [list $column $row]
    }
    return {}
}

# Bus band over the wall: y1 y2 in core microns, and its track count
proc bus_band {block plan} {
    global floorplan
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set layer [[[ord::get_db] getTech] findLayer $floorplan(pin_layer_ew)]
    set grid [$block findTrackGrid $layer]
    set pitch [expr {[lindex [$grid getGridPatternY 0] 2] / $unit}]
    set tracks [expr {int(ceil($floorplan(bus_wires) * $floorplan(bus_spare)))}]
    set half [expr {$tracks * $pitch / 2.0}]
    set seam [dict get $plan seam]
    return [list [expr {$seam - $half}] [expr {$seam + $half}] $tracks $pitch]
}

# Standard-cell area and free row area of each planned region, in um2
# A cell counts where its centre lies. Free area is row area less the hard blockages on it.
proc region_density {block plan} {
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set regions [dict get $plan region]
    dict for {region box} $regions {
        lassign $box x1 y1 x2 y2
        dict set boxes $region [list [expr {[$core xMin] + round($x1 * $unit)}] [expr {[$core yMin] + round($y1 * $unit)}] \
            [expr {[$core xMin] + round($x2 * $unit)}] [expr {[$core yMin] + round($y2 * $unit)}]]
        dict set cells $region 0.0
        dict set free $region 0.0
    }
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            set box [$blockage getBBox]
            lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict for {region region_box} $boxes {
            set part [box_overlap $row_box $region_box]
            if {$part eq ""} {
                continue
            }
            set area [box_area $part]
            foreach blocked $hard {
                set cut [box_overlap $part $blocked]
                if {$cut ne ""} {
                    set area [expr {$area - [box_area $cut]}]
                }
            }
            dict set free $region [expr {[dict get $free $region] + $area / $unit / $unit}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict for {region region_box} $boxes {
            lassign $region_box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
                dict set cells $region [expr {[dict get $cells $region] + $area}]
                break
            }
        }
    }
    dict for {region box} $regions {
        dict set result $region [list [dict get $cells $region] [dict get $free $region]]
    }
    return $result
}

proc box_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set x1 [expr {max($ax1, $bx1)}]
    set y1 [expr {max($ay1, $by1)}]
    set x2 [expr {min($ax2, $bx2)}]
    set y2 [expr {min($ay2, $by2)}]
    if {$x1 >= $x2 || $y1 >= $y2} {
        return {}
    }
    return [list $x1 $y1 $x2 $y2]
}

proc box_area {box} {
    lassign $box x1 y1 x2 y2
    return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}
