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
set cell_fast_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set strip_master RM_IHPSG13_1P_256x64_c2_bm_bist
set state_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $strip_master $state_master]
set site CoreSite

# Constraints
set func_sdc $project/constraints/func.sdc
set shift_sdc $project/constraints/shift.sdc

# Floorplan
# The outline is fixed from the standard-cell area of the three-lane synthesis (111,332 cells),
# with every flop counted as its scan twin. The floorplan stage reports how far the netlist has
# moved from it.
set floorplan(cell_area) 1928500.0
set floorplan(utilization) 0.62
set floorplan(aspect) 1.6
set floorplan(margin) 30.0
# The channel under the state memory holds its pin registers, and all their wires leave by its
# two ends, because the calibration memory below blocks Metal2 to Metal4. At the planned 70 um
# global routing overflowed by 613 tracks at both ends (run record "State memory channel"),
# and 100 um leaves those ends clear.
set floorplan(channel) 100.0
set floorplan(halo_pins) 40.0
set floorplan(halo_sides) 10.0
set floorplan(wall_end_reach) 40.0
set floorplan(wall_end_depth) 100.0
set floorplan(wall_end_density) 50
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
set floorplan(hub_units) {^u_(pix_clock_mux|bus_stage|pixel_tap|strip_fifo|lane_crossbar)\.}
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
# Two cut columns in each rail-to-strap stack
# A stack as wide as the 4 um strap blocked eight of the thirteen Metal2 and Metal4 tracks in
# every gcell column under a strap, and the hub's west end overflowed there. Two columns keep
# the drop far below its limit.
set pdn(stack_columns) 2

# Spare cells
# Islands on a 10 x 6 grid, each moved off the macros, keep-outs and fences to the nearest free
# spot, so that every cell has spares within about 200 um. The mix serves a metal-only fix: four
# reset flops of the design's kind without scan, the common two-input gates, a multiplexer, and
# inverters and buffers in the drive strengths the design uses most. Every input is held low
# through its own tie cells, at most eight inputs to a tie cell.
set spares(prefix) spare_
set spares(columns) 11
set spares(rows) 7
set spares(mix) {
    sg13g2_dfrbpq_1 4
    sg13g2_nand2_1 2
    sg13g2_nand2_2 1
    sg13g2_nor2_1 2
    sg13g2_and2_1 2
    sg13g2_or2_1 2
    sg13g2_xor2_1 2
    sg13g2_mux2_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_inv_1 2
    sg13g2_inv_4 1
    sg13g2_buf_2 1
    sg13g2_buf_4 1
}
set spares(tie) sg13g2_tielo
set spares(tie_fanout) 8
set spares(width) 42.0
set spares(clearance) 0.0
set spares(fences) {hub}
set spares(trunk_clearance) 40.0
set spares(reach) 200.0
# The state memory's pin registers fill its channel, which holds no other rows, so the nearest
# islands stand below the calibration memory.
set spares(far_fences) {state_registers 280.0}

# Placement
# Global placement runs alone first, so that the chains are stitched on its places before the
# cells are legalized.
set place(density) 0.65
set place(max_region_density) 0.70
set floorplan(north_lane_reach) 60.0
set floorplan(south_lane_reach) 130.0
set place(lane_guides) {
    lane_0 {^g_lane\\?\[0\\?\]\.u_lane\.}
    lane_1 {^g_lane\\?\[1\\?\]\.u_lane\.}
    lane_2 {^g_lane\\?\[2\\?\]\.u_lane\.}
}
set place(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set place(reset_stages) {^u_(core|pix|lens)_reset_sync\.stage}
set place(bus_ports) {^(fe|acq)_}
set place(bus_output_buffer) sg13g2_buf_4
set place(reset_passes) {^sg13g2_(buf|inv|or2|nor2)_}

# Scan stitching
# Chains 0 to 12 take the core flops, 13 and 14 the pixel flops and 15 the lens flops, in the
# order of scan(chains). The stages of a synchronizer stay together in their own order, so that
# a first stage drives nothing but its next stage, and no chain ends on one.
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(sync_stages) {\.first_stage|_reset_sync\.stage}

# Clock tree
# The core trunk runs north from the clock pin at the centre of the core, with a tap at the
# middle of the south lane bands, one just above the hub and one at the middle of the north
# lane bands. Each regional gate sits at the tap of its region, west or east of the trunk as its
# region lies, with its enable register beside it.
set cts(trunk_buffer) sg13g2_buf_16
set cts(branch_buffer) sg13g2_buf_8
set cts(gate_offset) 10.0
set cts(hub_clearance) 8.0
set cts(gates) {
    {^g_lane\\?\[0\\?\]\.u_lane_gate\.} north -1
    {^g_lane\\?\[1\\?\]\.u_lane_gate\.} north 1
    {^g_lane\\?\[2\\?\]\.u_lane_gate\.} south -1
    {^u_memory_gate\.} middle 1
    {^u_fit_gate\.} north 0
}
set cts(gate_master) sg13g2_slgcp_1
set cts(gate_count) [expr {[llength $cts(gates)] / 3}]
set cts(trunk_layers) Metal4-Metal5
set cts(leaf_fanout) 8
set cts(max_skew) 0.3
set cts(max_insertion) 3.0
set cts(target_skew) 0.6
set cts(pix_insertion) 2.7
set cts(pix_skew) 0.5
set cts(shift_window) 0.25
set cts(gated_share) 0.85
set cts(padding_tolerance) 0.1
set cts(fence_fill) 0.6
set cts(fence_feeders) {^sg13g2_(tie|buf_|dlygate)}
# At 5.714 ns a memory read closes only with the memory's clock 0.45 ns or more ahead of its pin
# registers, and the skew target of 0.6 ns over every sink caps the lead (plan, section Budgets).
set cts(sram_lead) {0.46 0.6}
# The flow holds each lead at 0.50 ns or more on its estimates (the low end and this margin),
# since the routed wires come out up to 0.05 ns shorter than the global routes' estimate, and
# trims a lead over 0.59 ns at the memory's clock pin. One delay cell with its wire takes 0.09 to
# 0.13 ns, so a trim that would undershoot the low end is taken back (trim_memory_leads).
set cts(lead_margin) 0.04
set cts(lead_aim) 0.59
set cts(delay_cell) sg13g2_buf_2
set cts(hold_margin) 0.1

# Shift-mode hold repair
set shift(port_hold_extra) 0.2

# Routing
# Metal2 and Metal3 keep the most room in hand, because crowding them slows the detailed router.
# Larger cuts overflow at the channel ends and the memory pin fields.
set route(adjustments) {Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.05}
# The router's early end stopped at 15 edges one track over, with the overflow still falling.
# Given 150 rounds on the same netlist it ended at 8.
set route(congestion_iterations) 150
set route(diode) sg13g2_antennanp
set route(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route(decap_cells) {sg13g2_decap_8 sg13g2_decap_4}
set route(decap_gaps) {sg13g2_fill_2 sg13g2_fill_1}
set route(time_limit) 5400
set route(pix_extraction_gain) 0.0
set route(port_buffer) sg13g2_buf_2

# Repair on the routed layout
# The later rounds repair hold on the sign-off's own extraction. On the flow's extraction this
# margin left only +0.003 ns at sign-off (release 1.1), where the target is +0.02 ns. The last
# round also repairs setup on that extraction, with a margin for the wires that its changes
# reroute.
set eco(hold_margin) 0.05
set eco(setup_margin) 0.05
set eco(design_margin) 15

# Clock mux behind a clock port
# Delay cells that stand ahead of the mux are passed.
proc clock_mux_of {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A0"} {
                return $inst
            }
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    error "no clock mux behind $port"
}

# Clock pins of registers and memories below a net, through buffers, delay cells and entry gates
# The walk stops at any other cell, so a regional gate ends it.
proc sinks_below {net} {
    set pins {}
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm A_CLK] ne "NULL"} {
                    lappend pins $iterm
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [is_entry_gate $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $pins
}

# Clock pins of the registers that drive a memory's inputs or take its outputs
# Hold and repair buffers between a register and the memory are passed.
proc pin_registers {memory} {
    set registers {}
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "A_CLK"} {
            continue
        }
        set front [list $net]
        for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
            set next {}
            foreach current $front {
                foreach other [$current getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $memory} {
                        continue
                    }
                    set pin [[$other getMTerm] getName]
                    set buffer [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
                    if {[$inst findITerm SCD] ne "NULL" && (($pin eq "Q" && [$iterm isInputSignal]) ||
                            ($pin eq "D" && [$iterm isOutputSignal]))} {
                        lappend registers [$inst findITerm CLK]
                    } elseif {$buffer && [$iterm isInputSignal] && [$other isOutputSignal]} {
                        lappend next [[$inst findITerm A] getNet]
                    } elseif {$buffer && [$iterm isOutputSignal] && [$other isInputSignal]} {
                        lappend next [[$inst findITerm X] getNet]
                    }
                }
            }
            set front $next
        }
    }
    return [lsort -unique $registers]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late clock arrival at each pin, in ns
proc arrivals {iterms} {
    return [lmap iterm $iterms {get_property [get_pins [pin_name $iterm]] arrival_max_rise}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay a clock by a chain of buffers until a set of sinks arrives by a given time
# Each new buffer stands just ahead of the given pins, which share one net. It is legalized at
# once and joins the fence of the cell it serves, so that the arrival measured is the one that
# stays. Wires are estimated from the places, or from the global routes once there are any.
proc update_estimates {} {
    global routed_estimates
    if {[info exists routed_estimates] && $routed_estimates} {
        global_route -start_incremental
        global_route -end_incremental
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pad_pins {pins sinks target} {
    global cts
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set served [[lindex $pins 0] getInst]
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set added 0
    while {[mean [arrivals $sinks]] < $target && $added < 40} {
        # A held cell takes no new buffer ahead of it, so it is freed for the insertion.
        set held {}
        foreach pin $pins {
            if {[[$pin getInst] isDoNotTouch]} {
                lappend held [$pin getInst]
                [$pin getInst] setDoNotTouch 0
            }
        }
        insert_buffer -buffer_cell $cts(delay_cell) -load_pins [get_pins [lmap iterm $pins {pin_name $iterm}]] \
            -buffer_name clock_delay -location [list $x $y]
        set buffer [driver_of [[lindex $pins 0] getNet]]
        foreach inst $held {
            $inst setDoNotTouch 1
        }
        set region [fence_of $served]
        if {$region ne "NULL"} {
            $region addInst $buffer
        }
        detailed_placement
        update_estimates
        incr added
    }
    return $added
}

proc flops_of {pins} {
    set flops {}
    foreach pin $pins {
        if {[[$pin getInst] findITerm SCD] ne "NULL"} {
            lappend flops $pin
        }
    }
    return $flops
}

# Move the leaf buffers of fenced registers into their fences
# The tree builder puts its buffers outside the fences, so every leaf of a fenced strip would enter
# it through its ends, and repair then strings buffers along the detour. A buffer whose loads all
# lie in one fence joins it while the fence stays below the fill that the legalizer can still
# meet.
proc fence_fill {region} {
    set area 0.0
    foreach box [$region getBoundaries] {
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    set used 0.0
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$used / $area}]
}

proc join_fences {} {
    global cts
    set joined 0
    foreach driver [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$driver getName]] || [$driver getRegion] ne "NULL"} {
            continue
        }
        set regions {}
        foreach output [$driver getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach iterm [[$output getNet] getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend regions [[$iterm getInst] getRegion]
                    }
                }
            }
        }
        set regions [lsort -unique $regions]
        if {[llength $regions] != 1 || [lindex $regions 0] eq "NULL" ||
                [fence_fill [lindex $regions 0]] > $cts(fence_fill)} {
            continue
        }
        [lindex $regions 0] addInst $driver
        incr joined
    }
    return $joined
}

# Fence of a cell: its own, or for a memory the fence of its pin registers
proc fence_of {inst} {
    if {![[$inst getMaster] isBlock]} {
        return [$inst getRegion]
    }
    foreach clock_pin [pin_registers $inst] {
        set region [[$clock_pin getInst] getRegion]
        if {$region ne "NULL"} {
            return $region
        }
    }
    return "NULL"
}

# Move the cells that feed a memory's inputs into the fence of its pin registers
# Tie cells, clock delay cells and repair or hold buffers ahead of a memory input belong to no
# fence, so the legalizer puts them outside the fences and keep-outs at the memory's pin edge.
# Under the state memory the whole channel is fenced and kept out, so they went round the
# calibration memory and strung wires of up to 1.5 mm back to the pins. A tie, buffer or delay
# cell that serves only the memory and its fence joins it, and so does each such cell behind it,
# while the fence stays below the fill that the legalizer can still meet. Logic on the memory's
# outputs stays where the placer put it, since its other inputs come from outside.
# Antenna diodes on its outputs don't count as loads.
proc serves_only {inst region} {
    global route
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            set other [$load getInst]
            if {[$load isInputSignal] && ![[$other getMaster] isBlock] && [$other getRegion] ne $region &&
                    [[$other getMaster] getName] ne $route(diode)} {
                return 0
            }
        }
    }
    return 1
}

proc join_memory_fences {} {
    global cts
    set joined 0
    foreach memory [[ord::get_db_block] getInsts] {
        if {![[$memory getMaster] isBlock]} {
            continue
        }
        set region [fence_of $memory]
        if {$region eq "NULL"} {
            continue
        }
        foreach iterm [$memory getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            for {set depth 0} {$depth < 8} {incr depth} {
                set driver [driver_of $net]
                if {$driver eq "" || [$driver getRegion] ne "NULL" || [$driver isFixed] ||
                        ![regexp $cts(fence_feeders) [[$driver getMaster] getName]] ||
                        [fence_fill $region] > $cts(fence_fill)} {
                    break
                }
                if {![serves_only $driver $region]} {
                    break
                }
                $region addInst $driver
                incr joined
                set input [$driver findITerm A]
                if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                    break
                }
                set net [$input getNet]
            }
        }
    }
    return $joined
}

# Nets of the memory clock trees, from each memory root buffer down to the memory pins
proc memory_tree_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match memory_root_* [$inst getName]]} {
            continue
        }
        set front [list [[$inst findITerm X] getNet]]
        while {[llength $front] > 0} {
            set next {}
            foreach net $front {
                lappend nets $net
                foreach iterm [$net getITerms] {
                    set load [$iterm getInst]
                    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)} [[$load getMaster] getName]]} {
                        lappend next [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                    }
                }
            }
            set front $next
        }
    }
    return $nets
}

# Loads of a gated branch root that lead to its registers, leaving out its memories' tree
proc register_side {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match memory_root_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Lead of each memory behind a gate on its pin registers: name {clock pin, registers, lead}
proc memory_leads {gate} {
    set leads {}
    foreach iterm [sinks_below [[$gate findITerm GCLK] getNet]] {
        set memory [$iterm getInst]
        if {[[$memory getMaster] isBlock]} {
            set registers [pin_registers $memory]
            dict set leads [$memory getName] [list $iterm $registers \
                [expr {[mean [arrivals $registers]] - [lindex [arrivals [list $iterm]] 0]}]]
        }
    }
    return $leads
}

proc least_lead {gate} {
    set least 1e9
    dict for {name lead} [memory_leads $gate] {
        set least [expr {min($least, [lindex $lead 2])}]
    }
    return $least
}

# Bring the memories behind a gate into their lead window
# A memory that leads by too little delays the gate's registers by one more cell, and one that
# leads by too much gets a delay cell at its own clock pin, until every lead is in its window.
# Once a memory has been trimmed the registers are not delayed again: at a window of 0.48 to
# 0.57 ns the two alternated for five rounds, delayed the memory and fit gates' registers by 0.5
# ns and took the core skew to 0.82 ns. A delay cell with its wire takes 0.09 to 0.13 ns, more
# than the window, so a trim that would take a lead under the window's low end is taken back and
# the memory left as it was: on the global routes such trims had landed leads at 0.46 ns, which
# the routed wires shortened to 0.41 ns.
proc trim_memory_leads {gate label} {
    global cts
    lassign $cts(sram_lead) lead_low lead_high
    set floor [expr {$lead_low + $cts(lead_margin)}]
    set gate_net [[$gate findITerm GCLK] getNet]
    set trimmed_any 0
    set settled {}
    for {set round 0} {$round < 10} {incr round} {
        if {[least_lead $gate] < $floor && !$trimmed_any} {
            set sinks [flops_of [sinks_below $gate_net]]
            pad_pins [register_side $gate_net] $sinks [expr {[mean [arrivals $sinks]] + 0.01}]
            puts [format "%s registers of %s delayed for a lead under %.2f ns" $label [$gate getName] $floor]
            continue
        }
        set trimmed 0
        dict for {name lead} [memory_leads $gate] {
            lassign $lead clock_pin registers value
            if {$value <= $cts(lead_aim) || $name in $settled} {
                continue
            }
            set register_arrival [mean [arrivals $registers]]
            pad_pins [list $clock_pin] [list $clock_pin] [expr {$register_arrival - $cts(lead_aim)}]
            set after [expr {[mean [arrivals $registers]] - [lindex [arrivals [list $clock_pin]] 0]}]
            if {$after < $floor} {
                remove_delay_cell [driver_of [$clock_pin getNet]]
                lappend settled $name
                puts [format "%s memory %s left at %.3f ns, since a trim took it to %.3f ns" $label $name $value $after]
            } else {
                puts [format "%s memory %s trimmed from %.3f to %.3f ns" $label $name $value $after]
            }
            incr trimmed
        }
        if {$trimmed == 0} {
            break
        }
        set trimmed_any 1
    }
    dict for {name lead} [memory_leads $gate] {
        puts [format "%s memory %-44s lead %.3f ns on %d registers" $label $name [lindex $lead 2] [llength [lindex $lead 1]]]
    }
}

# Take out a delay cell that pad_pins inserted, and hang its loads back on its input net
proc remove_delay_cell {buffer} {
    global routed_estimates
    if {![string match clock_delay* [$buffer getName]]} {
        error "remove_delay_cell: [$buffer getName] is not a delay cell"
    }
    set routed [expr {[info exists routed_estimates] && $routed_estimates}]
    if {$routed} {
        global_route -start_incremental
    }
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    if {$routed} {
        global_route -end_incremental
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Hold or free the reset trees
# Repair reads a long tree wire as a fault and strings buffers along it, which took the core
# reset from 2.3 ns to 4.9 ns at release 1.0. The trees' nets carry a mark from the placement
# stage, and each repair runs with them held.
proc hold_reset_trees {hold} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[odb::dbBoolProperty_find $net reset_tree] ne "NULL"} {
            $net setDoNotTouch $hold
            incr count
        }
    }
    return $count
}

# Fill the empty rows, decoupling cells first
# Placed before detailed routing, the decaps keep Metal1 clean. The narrowest plain fill cells
# close the gaps that no sum of decap widths (seven and four sites) fits.
proc fill_rows {} {
    global route
    filler_placement [concat $route(decap_cells) $route(decap_gaps)]
}

# Decap count and share of the row area by planned region
proc decap_report {block file label} {
    global route
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set regions [dict get [plan_geometry $block] region]
    set counts {}
    set areas {}
    set total_count 0
    set total_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $route(decap_cells)} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $unit}]
        set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $unit}]
        set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
        set where other
        dict for {region boxes} $regions {
            foreach {x1 y1 x2 y2} $boxes {
                if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                    set where $region
                }
            }
        }
        dict incr counts $where
        dict set areas $where [expr {[dict exists $areas $where] ? [dict get $areas $where] + $area : $area}]
        incr total_count
        set total_area [expr {$total_area + $area}]
    }
    set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $unit / $unit}]
    set report [open $file w]
    puts $report "region          decaps   decap um2  region um2  share"
    dict for {region boxes} [dict merge $regions {other {}}] {
        set region_area 0.0
        foreach {x1 y1 x2 y2} $boxes {
            set region_area [expr {$region_area + ($x2 - $x1) * ($y2 - $y1)}]
        }
        set count [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
        set area [expr {[dict exists $areas $region] ? [dict get $areas $region] : 0.0}]
        set share [expr {$region_area > 0 ? [format %.1f%% [expr {100.0 * $area / $region_area}]] : "-"}]
        puts $report [format "%-14s %7d %11.0f %11.0f %6s" $region $count $area $region_area $share]
    }
    puts $report [format "%-14s %7d %11.0f %11.0f %5.1f%%" core $total_count $total_area $core_area \
        [expr {100.0 * $total_area / $core_area}]]
    close $report
    puts [format "%s %d decaps, %.0f um2, %.1f%% of the core" $label $total_count $total_area \
        [expr {100.0 * $total_area / $core_area}]]
}

# Worst and total negative slack by corner, to a file and the log
proc report_timing_by_corner {label file} {
    set report [open $file w]
    puts $report "corner  check  worst slack (ns)  total negative slack (ns)"
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
            set total [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]}]]
            puts $report [format "%-7s %-6s %16s %26s" $corner $check $worst $total]
            puts [format "%s %-5s %-5s worst %s ns, total %s ns" $label $corner $check $worst $total]
        }
    }
    close $report
}

# Kit views for timing, slow corner
proc read_libraries {} {
    global cell_lib sram_dir macro_masters
    read_liberty $cell_lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
    }
}

# Kit views for timing, slow and fast corners
proc read_corner_libraries {} {
    global cell_lib cell_fast_lib sram_dir macro_masters
    define_corners slow fast
    read_liberty -corner slow $cell_lib
    read_liberty -corner fast $cell_fast_lib
    foreach master $macro_masters {
        read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
    }
}

# Taps of the core trunk in core microns: name, height
proc trunk_taps {plan} {
    global cts
    lassign [dict get $plan band 2] x1 south_low x2 south_high
    lassign [dict get $plan band 0] x1 north_low x2 north_high
    lassign [dict get $plan region hub] x1 hub_low x2 hub_high
    return [list \
        south [expr {($south_low + $south_high) / 2.0}] \
        middle [expr {$hub_high + $cts(hub_clearance)}] \
        north [expr {($north_low + $north_high) / 2.0}]]
}

# Tap and side of a regional gate, from its instance name
proc gate_tap {name} {
    global cts
    foreach {pattern tap side} $cts(gates) {
        if {[regexp $pattern $name]} {
            return [list $tap $side]
        }
    }
    return {}
}

# Regional gates, found by their tap, and entry gates, every other clock gate
proc is_entry_gate {inst} {
    global cts
    return [expr {[[$inst getMaster] getName] eq $cts(gate_master) && [gate_tap [$inst getName]] eq ""}]
}

proc regional_gates {} {
    global cts
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cts(gate_master) && [gate_tap [$inst getName]] ne ""} {
            lappend gates $inst
        }
    }
    return $gates
}

proc entry_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_entry_gate $inst]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Place a cell with its lower left corner near x y (DBU), on the row there, and fix it
proc place_on_row {block inst x y} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no row under [$inst getName] at $x $y"
    }
    set site [[$best getSite] getWidth]
    set origin [lindex [$best getOrigin] 0]
    set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x [[$best getBBox] yMin]
    $inst setPlacementStatus FIRM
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
    set centre_x [expr {round(($width - $state_w) / 2.0 / 0.48) * 0.48}]

    # Place the wall so that the south lane gets the area of a north one
    # A north lane takes its band between the pin-register strips, up to the centre memories, and
    # below their keep-out reaches further towards the trunk. The south lane takes the centre below
    # the hub and reaches into both south bands. Each area is linear in the wall height.
    set keep [expr {$floorplan(halo_pins) + ceil($floorplan(pin_register_depth) / $row) * $row}]
    set north_w [expr {$centre_x - $floorplan(halo_sides)}]
    set reach $floorplan(north_lane_reach)
    set memory_low [expr {$height - 2 * $state_h - $floorplan(channel) - $keep}]
    set south_w [expr {$width - 2 * ($strip_w + $floorplan(halo_sides))}]
    set side_w [expr {2 * ($floorplan(south_lane_reach) + $floorplan(halo_sides))}]
    set fixed [expr {$north_w * ($height - 2 * $strip_h - 2 * $keep) + $reach * ($memory_low - $strip_h - $keep) \
        + $south_w * $strip_h + $side_w * (2 * $strip_h + 2 * $keep)}]
    set seam [expr {$fixed / ($north_w + $reach + $south_w + $side_w)}]
    set seam [expr {round($seam / $row) * $row}]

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

    # Bands between the macro rows, each faced by the pin edges of one group's memories
    set west_end $strip_w
    set east_start [expr {$width - $strip_w}]
    set wall_low [expr {$seam - $strip_h}]
    set wall_high [expr {$seam + $strip_h}]
    set north_edge [expr {$height - $strip_h}]
    dict set plan band 0 [list 0.0 $wall_high $west_end $north_edge]
    dict set plan band 1 [list $east_start $wall_high $width $north_edge]
    dict set plan band 2 [list 0.0 $strip_h $west_end $wall_low]
    dict set plan band 3 [list $east_start $strip_h $width $wall_low]

    # Planned regions, each a list of boxes x1 y1 x2 y2
    # The three lane regions also guide global placement.
    set lane_low [expr {$wall_high + $keep}]
    set lane_high [expr {$north_edge - $keep}]
    set east_lane [expr {$centre_x + $state_w + $floorplan(halo_sides)}]
    set south_reach [expr {$west_end - $floorplan(south_lane_reach)}]
    set band_low [expr {$strip_h + $keep}]
    set band_high [expr {$wall_low - $keep}]
    dict set plan region lane_0 [list 0.0 $lane_low $north_w $lane_high \
        $north_w $lane_low [expr {$north_w + $reach}] $memory_low]
    dict set plan region lane_1 [list $east_lane $lane_low $width $lane_high \
        [expr {$east_lane - $reach}] $lane_low $east_lane $memory_low]
    dict set plan region lane_2 [list [expr {$west_end + $floorplan(halo_sides)}] 0.0 \
        [expr {$east_start - $floorplan(halo_sides)}] $wall_low \
        $south_reach $band_low [expr {$west_end + $floorplan(halo_sides)}] $band_high \
        [expr {$east_start - $floorplan(halo_sides)}] $band_low [expr {$width - $south_reach}] $band_high]
    dict set plan region hub [list $west_end $wall_low $east_start $wall_high]
    dict set plan region centre_north [list [expr {$north_w + $reach}] $wall_high [expr {$east_lane - $reach}] $memory_low \
        $north_w $memory_low $east_lane $height]
    dict set plan region south_west [list 0.0 $strip_h $south_reach $wall_low]
    dict set plan region south_east [list [expr {$width - $south_reach}] $strip_h $width $wall_low]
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
    dict for {region box_list} $regions {
        set dbu_boxes {}
        foreach {x1 y1 x2 y2} $box_list {
            lappend dbu_boxes [list [expr {[$core xMin] + round($x1 * $unit)}] [expr {[$core yMin] + round($y1 * $unit)}] \
                [expr {[$core xMin] + round($x2 * $unit)}] [expr {[$core yMin] + round($y2 * $unit)}]]
        }
        dict set boxes $region $dbu_boxes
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
        dict for {region region_boxes} $boxes {
            foreach region_box $region_boxes {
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
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region [dict keys $boxes] {
            set inside 0
            foreach region_box [dict get $boxes $region] {
                lassign $region_box x1 y1 x2 y2
                if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                    set inside 1
                }
            }
            if {$inside} {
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
