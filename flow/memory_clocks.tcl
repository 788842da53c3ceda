# Memory clocks at the late edge of the core tree

# Window settings
# The skew target spans every core sink, the memory clock pins included, so a memory may be
# clocked at most 0.6 ns before the latest register. Its reads close only with its read
# registers' clock about 0.5 ns after its own, so those registers must come within about 0.05 ns
# of the latest register. Each group of pin registers, those behind one pin gate or on one leaf
# net, is delayed into a window just below the latest other register, the read registers' window
# narrower than the others', and the memory's clock is then delayed into what the skew target and
# its reads leave. A delay cell takes 0.09 to 0.16 ns by its drive, more than any window, so the
# last cell of each chain takes the drive that lands nearest to its window, and a chain that ends
# too late loses its last cells.
set delay_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set read_window 0.03
set pin_window 0.06

# Estimate the wires again without routing, from the global routes once there are any
proc refresh_estimates {} {
    global routed_estimates
    if {[info exists routed_estimates] && $routed_estimates} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

proc core_registers {} {
    set pins [flops_of [sinks_below [[[clock_mux_of core_clk] findITerm X] getNet]]]
    foreach gate [regional_gates] {
        lappend pins {*}[flops_of [sinks_below [[$gate findITerm GCLK] getNet]]]
    }
    return $pins
}

# Tell whether a register takes its data from a memory, through buffers alone
proc reads_from {register memory} {
    set net [[[$register getInst] findITerm D] getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq $memory} {
            return 1
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Distance of some sinks from a window: their mean below its low end, and three times their
# latest above its high end, since that would move the latest core sink
proc window_distance {times low high} {
    return [expr {max(0.0, $low - [mean $times]) + 3 * max(0.0, [tcl::mathfunc::max {*}$times] - $high)}]
}

# The delay cell that drives some pins and nothing else, or nothing
proc own_delay_cell {pins} {
    set net [[lindex $pins 0] getNet]
    set driver [driver_of $net]
    if {[string match clock_delay* [$driver getName]] && [llength [$net getITerms]] == [llength $pins] + 1} {
        return $driver
    }
    return ""
}

# Take out delay cells ahead of some pins while that brings their sinks nearer to a window
proc shed_delay_cells {pins sinks low high} {
    set removed 0
    while {[set driver [own_delay_cell $pins]] ne ""} {
        set times [arrivals $sinks]
        set delay [expr {[lindex [arrivals [list [$driver findITerm X]]] 0] - [lindex [arrivals [list [$driver findITerm A]]] 0]}]
        if {[window_distance [lmap time $times {expr {$time - $delay}}] $low $high] >= [window_distance $times $low $high]} {
            break
        }
        set held {}
        foreach object [list $driver [[$driver findITerm A] getNet] [[$driver findITerm X] getNet]] {
            $object setDoNotTouch 0
        }
        foreach pin $pins {
            if {[[$pin getInst] isDoNotTouch]} {
                lappend held [$pin getInst]
                [$pin getInst] setDoNotTouch 0
            }
        }
        remove_delay_cell $driver
        foreach inst $held {
            $inst setDoNotTouch 1
        }
        incr removed
    }
    return $removed
}

# Give the delay cell ahead of some pins the drive that lands their sinks nearest to a window
proc choose_drive {pins sinks low high} {
    global delay_masters
    set buffer [own_delay_cell $pins]
    if {$buffer eq "" || [window_distance [arrivals $sinks] $low $high] == 0} {
        return
    }
    $buffer setDoNotTouch 0
    set best ""
    foreach master $delay_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        refresh_estimates
        set distance [window_distance [arrivals $sinks] $low $high]
        if {$best eq "" || $distance < $best_distance - 0.001} {
            set best $master
            set best_distance $distance
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    detailed_placement
    update_estimates
}

proc tune_into {pins sinks low high} {
    global cts
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set region [fence_of [[lindex $pins 0] getInst]]
    set changed [shed_delay_cells $pins $sinks $low $high]

    # Add delay cells while the sinks come too early
    while {[mean [arrivals $sinks]] < $low && $changed < 8} {
        set held {}
        foreach pin $pins {
            if {[[$pin getInst] isDoNotTouch]} {
                lappend held [$pin getInst]
                [$pin getInst] setDoNotTouch 0
            }
        }
        [[lindex $pins 0] getNet] setDoNotTouch 0
        insert_buffer -buffer_cell $cts(delay_cell) -load_pins [get_pins [lmap iterm $pins {pin_name $iterm}]] \
            -buffer_name clock_delay -location [list $x $y]
        foreach inst $held {
            $inst setDoNotTouch 1
        }
        if {$region ne "NULL"} {
            $region addInst [driver_of [[lindex $pins 0] getNet]]
        }
        detailed_placement
        update_estimates
        incr changed
    }

    # Fit the last cell, or take it out where even its fastest drive lands too late
    choose_drive $pins $sinks $low $high
    if {[shed_delay_cells $pins $sinks $low $high] > 0} {
        incr changed
        choose_drive $pins $sinks $low $high
    }
    set times [arrivals $sinks]
    puts [format "  %d sinks at %.3f to %.3f ns, mean %.3f, window %.3f to %.3f, %d delay cells changed" \
        [llength $sinks] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] $low $high $changed]
    return $changed
}

# Group a memory's pin registers by the point where they are delayed
# Registers behind an entry gate that clocks nothing else are delayed at the gate's clock pin,
# and the others on their own leaf net.
proc pin_groups {memory gate_flops} {
    set registers [pin_registers $memory]
    set groups {}
    set placed {}
    dict for {gate flops} $gate_flops {
        set own 1
        foreach flop $flops {
            if {$flop ni $registers} {
                set own 0
                break
            }
        }
        if {$own} {
            dict set groups [$gate getName] [list [list [$gate findITerm CLK]] $flops]
            lappend placed {*}$flops
        }
    }
    set by_net {}
    foreach register $registers {
        if {$register ni $placed} {
            dict lappend by_net [[$register getNet] getName] $register
        }
    }
    dict for {net pins} $by_net {
        dict set groups $net [list $pins $pins]
    }
    return $groups
}

proc place_memory_clocks {label read_leads skew_margin} {
    global cts read_window pin_window
    set block [ord::get_db_block]
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories $inst
        }
    }
    set gate_flops {}
    foreach gate [entry_gates] {
        dict set gate_flops $gate [flops_of [sinks_below [[$gate findITerm GCLK] getNet]]]
    }

    # Find the latest register that no memory's pins hold
    set pin_sinks {}
    foreach memory $memories {
        lappend pin_sinks {*}[pin_registers $memory]
    }
    set others {}
    foreach pin [core_registers] {
        if {$pin ni $pin_sinks} {
            lappend others $pin
        }
    }
    set latest [tcl::mathfunc::max {*}[arrivals $others]]

    # Delay the pin registers into their windows
    foreach memory $memories {
        set changed 0
        dict for {name group} [pin_groups $memory $gate_flops] {
            lassign $group pins sinks
            set reads 1
            foreach sink $sinks {
                if {![reads_from $sink $memory]} {
                    set reads 0
                    break
                }
            }
            set window [expr {$reads ? $read_window : $pin_window}]
            incr changed [tune_into $pins $sinks [expr {$latest - $window}] $latest]
        }
        puts [format "%s memory %-44s pin registers at %.3f ns, %d delay cells changed, latest other register %.3f ns" \
            $label [$memory getName] [mean [arrivals [pin_registers $memory]]] $changed $latest]
    }
    detailed_placement
    update_estimates

    # Delay each memory's clock into what its reads and the skew target leave
    set latest [tcl::mathfunc::max {*}[arrivals [core_registers]]]
    foreach memory $memories {
        set clock_pin [$memory findITerm A_CLK]
        set registers [pin_registers $memory]
        set readers {}
        foreach register $registers {
            if {[reads_from $register $memory]} {
                lappend readers $register
            }
        }
        set earliest [expr {$latest - $cts(target_skew) + $skew_margin}]
        set read_limit [expr {[mean [arrivals $readers]] - [dict get $read_leads [[$memory getMaster] getName]]}]
        if {$read_limit < $earliest} {
            puts [format "%s memory %s reads close only %.3f ns before the latest register" \
                $label [$memory getName] [expr {$latest - $read_limit}]]
            set earliest $read_limit
        }
        set changed [tune_into [list $clock_pin] [list $clock_pin] $earliest $read_limit]
        set arrival [lindex [arrivals [list $clock_pin]] 0]
        puts [format "%s memory %-44s clock %.3f ns, %d delay cells changed, lead %.3f ns, %.3f ns on its %d read registers, %.3f ns before the latest register" \
            $label [$memory getName] $arrival $changed [expr {[mean [arrivals $registers]] - $arrival}] \
            [expr {[mean [arrivals $readers]] - $arrival}] [llength $readers] [expr {$latest - $arrival}]]
    }
    detailed_placement
    update_estimates
}
