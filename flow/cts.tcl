# Detector clock trees

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/cts
file mkdir $out_dir

read_corner_libraries
read_db $flow_dir/place/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $place(dont_use)
set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set plan [plan_geometry $block]

proc output_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_on_row $block $inst [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    return $inst
}

# Clock pins of registers and memories below some load pins of a net
proc sinks_below_pins {pins} {
    set found {}
    foreach iterm $pins {
        set inst [$iterm getInst]
        if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm A_CLK] ne "NULL"} {
            lappend found $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[sinks_below [$output getNet]]
            }
        }
    }
    return $found
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Find the clock roots
set core_mux [clock_mux_of core_clk]
set pix_mux [clock_mux_of pix_clk]
set lens_mux [clock_mux_of lens_clk]
set core_root [output_net $core_mux X]
set pix_root [output_net $pix_mux X]
set lens_root [output_net $lens_mux X]

# Place the trunk buffers above the clock pin
# One buffer stands at the pin and one at each tap. Each tap also gets a branch buffer for the
# ungated flops nearest to it.
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taps [trunk_taps $plan]
set driver [new_cell $cts(trunk_buffer) core_trunk_pin $trunk_x [expr {[$core yMin] + 2 * $row_height}]]
[$driver findITerm A] connect $core_root
set trunk_nets {}
set upstream [new_net core_trunk_pin_net]
[$driver findITerm X] connect $upstream
lappend trunk_nets $upstream
foreach {tap height} $taps {
    set y [expr {[$core yMin] + round($height * $unit)}]
    set buffer [new_cell $cts(trunk_buffer) core_trunk_$tap $trunk_x $y]
    [$buffer findITerm A] connect $upstream
    set net [new_net core_trunk_${tap}_net]
    [$buffer findITerm X] connect $net
    lappend trunk_nets $net
    set branch [new_cell $cts(branch_buffer) core_branch_$tap $trunk_x [expr {$y - $row_height}]]
    [$branch findITerm A] connect $net
    set branch_net [new_net core_ungated_$tap]
    [$branch findITerm X] connect $branch_net
    dict set tap_net $tap $net
    dict set tap_height $tap $y
    dict set ungated_net $tap $branch_net
    set upstream $net
}

# Hang the gates and the ungated flops on the taps
# A flop goes to the tap nearest to it in height.
set gated_nets {}
set gates {}
foreach iterm [$core_root getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
    }
    set inst [$iterm getInst]
    if {$inst eq $driver || $inst eq $core_mux} {
        continue
    }
    if {[[$inst getMaster] getName] eq $cts(gate_master) && ![is_entry_gate $inst]} {
        lassign [gate_tap [$inst getName]] tap
        move_load $iterm [dict get $tap_net $tap]
        lappend gated_nets [output_net $inst GCLK]
        lappend gates $inst
        continue
    }
    set y [lindex [$inst getLocation] 1]
    set nearest ""
    dict for {tap height} $tap_height {
        if {$nearest eq "" || abs($y - $height) < $distance} {
            set nearest $tap
            set distance [expr {abs($y - $height)}]
        }
    }
    move_load $iterm [dict get $ungated_net $nearest]
}
if {[llength $gated_nets] != $cts(gate_count)} {
    error "cts: found [llength $gated_nets] regional gates, the plan has $cts(gate_count)"
}
foreach net [concat [list $core_root] $trunk_nets] {
    puts [format "cts: trunk net %-22s %d loads" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}

# Route the trunk wide and spaced on the upper layers
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net [concat [list $core_root] $trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $cts(trunk_layers) [get_nets [$net getName]]
}

# Give the memories of each gate a tree of their own
# The memories of a gate hang on a buffer beside it, so that their tree starts where the
# registers' tree starts. The registers' side is then delayed below that point until each memory
# leads its pin registers by the planned time.
set memory_roots {}
foreach gate $gates net $gated_nets {
    set clock_pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend clock_pins $iterm
        }
    }
    if {[llength $clock_pins] == 0} {
        continue
    }
    lassign [$gate getLocation] x y
    set root [new_cell $cts(branch_buffer) memory_root_[$gate getId] $x [expr {$y + $row_height}]]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $net
    set memory_net [new_net memory_clock_[$gate getId]]
    [$root findITerm X] connect $memory_net
    foreach iterm $clock_pins {
        move_load $iterm $memory_net
    }
    dict set memory_roots [$gate getName] [list $root $memory_net $gate]
    puts [format "cts: %d memories of %s on a tree of their own" [llength $clock_pins] [$gate getName]]
}

# Nets of the same phase above a net, up to a root, through buffers and pairs of inverters
proc same_phase_ancestors {net roots} {
    set found {}
    set inverted 0
    for {set depth 0} {$depth < 40 && $net ni $roots} {incr depth} {
        set driver [driver_of $net]
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            break
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
        if {!$inverted} {
            lappend found $net
        }
    }
    return $found
}

proc net_arrival {net} {
    foreach iterm [[driver_of $net] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
        }
    }
}

# Remove the tree buffers that a lifted gate leaves without loads
proc remove_idle_buffers {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
            return
        }
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input_net
    }
}

# Place each entry gate beside its registers
# The placer leaves clock nets out of its wire lengths, so it put some gates next to their enable
# logic, up to 700 um from their registers, and their registers then came 1.1 ns after the gate.
# A gate whose registers all lie in one fence joins that fence.
set moved 0
foreach gate [entry_gates] {
    set xs {}
    set ys {}
    set regions {}
    foreach iterm [[output_net $gate GCLK] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            lappend regions [[$iterm getInst] getRegion]
        }
    }
    set regions [lsort -unique $regions]
    if {[llength $regions] == 1 && [lindex $regions 0] ne "NULL" && [$gate getRegion] eq "NULL"} {
        [lindex $regions 0] addInst $gate
    }
    $gate setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $gate setPlacementStatus PLACED
    incr moved
}
detailed_placement
puts "cts: $moved entry gates placed at the centre of their registers"

# Give the entry gates of each root a tree of their own
# An entry gate's registers see the clock through the gate and its small tree, 0.4 to 0.8 ns after
# the gate. Hung on the leaves of their region's tree beside the plain registers, they came up to
# 1.1 ns late, and the tree's inverter levels leave no upper net of the same phase with room to
# lift them to. The gates of a root hang on a buffer beside its driver instead, so that the two
# trees can be balanced at their roots, and each gate at its own clock pin.
set entry_roots {}
foreach net [concat [dict values $ungated_net] $gated_nets [list $pix_root]] {
    set gate_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_entry_gate [$iterm getInst]]} {
            lappend gate_pins $iterm
        }
    }
    if {[llength $gate_pins] == 0} {
        continue
    }
    lassign [[driver_of $net] getLocation] x y
    set root [new_cell $cts(branch_buffer) entry_root_[$net getId] $x [expr {$y - $row_height}]]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $net
    set entry_net [new_net entry_clock_[$net getId]]
    [$root findITerm X] connect $entry_net
    foreach iterm $gate_pins {
        move_load $iterm $entry_net
    }
    dict set entry_roots [$net getName] [list $root $entry_net $net]
    puts [format "cts: %d entry gates of %s on a tree of their own" [llength $gate_pins] [$net getName]]
}

# Build the leaf trees
set entry_nets [lmap gate [entry_gates] {output_net $gate GCLK}]
puts "cts: [llength $entry_nets] entry gates, each with a small tree of its own"
set tree_nets [concat [dict values $ungated_net] $gated_nets [lmap {gate root} $memory_roots {lindex $root 1}] \
    [list $pix_root $lens_root] [lmap {name root} $entry_roots {lindex $root 1}] $entry_nets]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -sink_clustering_size $cts(leaf_fanout) -max_skew $cts(max_skew) -apply_ndr none
set_propagated_clock [all_clocks]

# Hang each memory tree on its gate
# The tree builder takes the memory root for one more sink of the gate's net, so the root is moved
# from the leaf that it got back to the gate's output.
dict for {gate_name root} $memory_roots {
    lassign $root buffer memory_net gate
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$gate findITerm GCLK] getNet]
}

# Hang each entry tree on its root
dict for {name root} $entry_roots {
    lassign $root buffer entry_net net
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
}

# Keep the memory trees on the upper layers
# Their wires run up to 1.5 mm from the trunk to the corner memories, as far as the trunk's.
foreach net [memory_tree_nets] {
    set_net_routing -layers $cts(trunk_layers) [get_nets [$net getName]]
}

# Upsize the entry trees and the weak buffers of the gates' own trees
# The memory region's entry tree spans 2 mm with 158 gates, and the tree builder drives its
# branches with cells of drive 4 and 8, whose long wires made the region's gates 0.15 ns later at
# a trial than at release 2.3, so that its latest registers passed the 3.0 ns insertion. Every
# branching cell of an entry tree takes drive 16, which brought the gates' registers 0.3 ns
# earlier at that trial. On the gates' own trees each cell of drive 1 or 2 takes drive 4.
proc upsize_tree {nets branch_drive single_drive} {
    set upsized 0
    set front $nets
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$load getMaster] getName] -> kind drive]} {
                    continue
                }
                set output [[$load findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
                set fanout [expr {[llength [$output getITerms]] - 1}]
                set want [expr {$fanout > 1 ? $branch_drive : $single_drive}]
                if {$drive < $want && [string match clkbuf_* [$load getName]]} {
                    $load swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$want]
                    incr upsized
                }
                lappend next $output
            }
        }
        set front $next
    }
    return $upsized
}
set upsized [upsize_tree [lmap {name root} $entry_roots {lindex $root 1}] 16 4]
puts "cts: $upsized branching cells of the entry trees upsized to drive 16"
set upsized [upsize_tree [lmap gate [entry_gates] {output_net $gate GCLK}] 4 4]
puts "cts: $upsized cells of the entry gates' own trees upsized to drive 4"

# Route the entry trees wide on the upper layers, down to the nets that feed the gates
# Their wires span a region, 2 mm for the memory region's, and its gates' registers come 0.4 to
# 0.8 ns after the gates, so the trees' own delay decides the region's latest registers.
set wide 0
dict for {name root} $entry_roots {
    set front [list [lindex $root 1]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            set buffers {}
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)} [[$load getMaster] getName]]} {
                    lappend buffers $load
                }
            }
            if {[llength $buffers] == 0} {
                continue
            }
            assign_ndr -ndr clock_trunk -net [$net getName]
            set_net_routing -layers $cts(trunk_layers) [get_nets [$net getName]]
            incr wide
            foreach load $buffers {
                lappend next [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            }
        }
        set front $next
    }
}
puts "cts: $wide entry tree nets routed wide on the upper layers"

# Move the leaf buffers of fenced registers into their fences
puts "cts: [join_fences] leaf buffers moved into the fences of their registers"
detailed_placement
estimate_parasitics -placement

# Balance each root's entry gates against its plain registers
# The earlier tree is delayed at its own root until the two means meet. Then each gate whose
# registers still come early by more than 0.15 ns is delayed at its clock pin, which narrows the
# spread that the gates' own trees leave, 0.4 ns at the first trial.
set padded_gates 0
dict for {name root} $entry_roots {
    lassign $root buffer entry_net net
    set entry_sinks [flops_of [sinks_below $entry_net]]
    set plain_pins {}
    foreach iterm [register_side $net] {
        if {[$iterm getInst] ne $buffer} {
            lappend plain_pins $iterm
        }
    }
    set plain_sinks [flops_of [sinks_below_pins $plain_pins]]
    if {[llength $entry_sinks] == 0 || [llength $plain_sinks] == 0} {
        error "cts: root $name has [llength $entry_sinks] registers behind entry gates and [llength $plain_sinks] others"
    }
    set entry_mean [mean [arrivals $entry_sinks]]
    set plain_mean [mean [arrivals $plain_sinks]]
    if {$entry_mean < $plain_mean} {
        set added [pad_pins [list [$buffer findITerm A]] $entry_sinks $plain_mean]
    } else {
        set added [pad_pins $plain_pins $plain_sinks $entry_mean]
    }
    set target [mean [arrivals $plain_sinks]]
    set low 1e9
    set high 0.0
    foreach gate [entry_gates] {
        set flops [flops_of [sinks_below [output_net $gate GCLK]]]
        if {[lsearch -exact $entry_sinks [lindex $flops 0]] < 0} {
            continue
        }
        if {[mean [arrivals $flops]] < $target - 0.15} {
            incr padded_gates [pad_pins [list [$gate findITerm CLK]] $flops [expr {$target - 0.05}]]
        }
        set low [expr {min($low, [mean [arrivals $flops]])}]
        set high [expr {max($high, [mean [arrivals $flops]])}]
    }
    puts [format "cts: root %-24s entry registers %5d at %.3f ns, plain %5d at %.3f ns, %d delay cells, gate groups now %.3f to %.3f ns" \
        $name [llength $entry_sinks] $entry_mean [llength $plain_sinks] $plain_mean $added $low $high]

    # Lift the late gates up their entry tree
    # A gate whose registers come more than 0.1 ns late moves to a net of the same phase higher up
    # the tree, driven by a buffer or inverter of drive 4 or more and with room for one more load.
    # The entry root's own input, the regional gate's output, takes no more loads: its weak cell
    # slowed the whole region by up to 2 ns in a trial that hung gates on it.
    set lifted 0
    foreach gate [entry_gates] {
        set clock_pin [$gate findITerm CLK]
        set flops [flops_of [sinks_below [output_net $gate GCLK]]]
        if {[lsearch -exact $entry_sinks [lindex $flops 0]] < 0} {
            continue
        }
        set late [expr {[mean [arrivals $flops]] - $target}]
        if {$late <= 0.1} {
            continue
        }
        set want [expr {[lindex [arrivals [list $clock_pin]] 0] - $late}]
        set chosen ""
        foreach ancestor [same_phase_ancestors [$clock_pin getNet] [list $net]] {
            set driver [driver_of $ancestor]
            if {$ancestor eq $net || ![regexp {^sg13g2_(buf|inv)_(4|8|16)$} [[$driver getMaster] getName]] ||
                    [llength [$ancestor getITerms]] > $cts(leaf_fanout)} {
                continue
            }
            if {[net_arrival $ancestor] < $want - 0.08} {
                break
            }
            set chosen $ancestor
        }
        if {$chosen eq ""} {
            continue
        }
        set old_net [$clock_pin getNet]
        move_load $clock_pin $chosen
        remove_idle_buffers $old_net
        estimate_parasitics -placement
        incr lifted
    }
    set high 0.0
    foreach gate [entry_gates] {
        set flops [flops_of [sinks_below [output_net $gate GCLK]]]
        if {[lsearch -exact $entry_sinks [lindex $flops 0]] >= 0} {
            set high [expr {max($high, [mean [arrivals $flops]])}]
        }
    }
    puts [format "cts: root %-24s %d late gates lifted, latest gate group now %.3f ns" $name $lifted $high]
}
puts "cts: $padded_gates delay cells ahead of entry gates"

# Give each memory its lead on its pin registers
# A gate whose memories lead by too little gets delay cells on its registers' side, with a margin
# for the later repairs. A memory that leads by too much after the balancing gets delay cells at
# its own clock pin.
lassign $cts(sram_lead) lead_low lead_high
dict for {gate_name root} $memory_roots {
    set gate_net [[[lindex $root 2] findITerm GCLK] getNet]
    set added 0
    while {[least_lead [lindex $root 2]] < $lead_low + $cts(lead_margin) && $added < 20} {
        set sinks [flops_of [sinks_below $gate_net]]
        incr added [pad_pins [register_side $gate_net] $sinks [expr {[mean [arrivals $sinks]] + 0.01}]]
    }
    puts [format "cts: %s delayed by %d cells for its memories" $gate_name $added]
}

# Balance the core branches
# The trees below the gates and branch buffers are built apart, so every branch whose mean
# arrival lies more than a tenth of the skew target before the latest one is padded at its root.
# A gate is padded behind its output, which keeps the gate itself early for its enable.
set branches {}
foreach gate $gates net $gated_nets {
    dict set branches [$gate getName] [list $net [flops_of [sinks_below $net]]]
}
dict for {tap net} $ungated_net {
    dict set branches core_branch_$tap [list $net [flops_of [sinks_below $net]]]
}
set latest 0.0
dict for {name branch} $branches {
    set latest [expr {max($latest, [mean [arrivals [lindex $branch 1]]])}]
}
set target [expr {$latest - 0.1 * $cts(target_skew)}]
dict for {name branch} $branches {
    lassign $branch root sinks
    set before [mean [arrivals $sinks]]
    set added [pad_pins [register_side $root] $sinks $target]
    puts [format "cts: branch %-34s %5d sinks, mean %.3f ns, %d delay cells, now %.3f ns" \
        $name [llength $sinks] $before $added [mean [arrivals $sinks]]]
}

# Trim the memory leads after the balancing
dict for {gate_name root} $memory_roots {
    trim_memory_leads [lindex $root 2] cts:
}

# Pad the pixel tree to its planned mean insertion
# The padding stands ahead of the mux on the functional input, so it leaves the shift mode alone.
# It stops at the first cell that reaches the low end of the window, so it overshoots by up to
# one delay cell, about 0.09 ns, and the repairs and legalization below then added up to 0.07 ns.
# Aimed at the middle of the window, the two together reached 2.804 ns against 2.8, so the aim is
# the low end.
set pix_sinks [flops_of [sinks_below $pix_root]]
set added [pad_pins [list [$pix_mux findITerm A0]] $pix_sinks [expr {$cts(pix_insertion) - $cts(padding_tolerance)}]]
puts [format "cts: pix_clk mean insertion %.3f ns, %d delay cells" [mean [arrivals $pix_sinks]] $added]

# Pad the lens tree to the core's mean insertion
set core_sinks {}
dict for {name branch} $branches {
    lappend core_sinks {*}[lindex $branch 1]
}
set core_mean [mean [arrivals $core_sinks]]
set lens_sinks [flops_of [sinks_below $lens_root]]
set added [pad_pins [list [$lens_mux findITerm A0]] $lens_sinks [expr {$core_mean - $cts(padding_tolerance) / 2}]]
puts [format "cts: lens_clk mean insertion %.3f ns against the core's %.3f, %d delay cells" \
    [mean [arrivals $lens_sinks]] $core_mean $added]

# Balance the domains in shift mode
# With test_mode high every mux passes scan_clk. Each domain is padded on the scan input of its
# mux until its mean arrival lies within a third of the window of the latest domain.
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set domains [list core $core_mux $core_sinks pix $pix_mux $pix_sinks lens $lens_mux $lens_sinks]
set latest 0.0
foreach {name mux sinks} $domains {
    set latest [expr {max($latest, [mean [arrivals $sinks]])}]
}
foreach {name mux sinks} $domains {
    set added [pad_pins [list [$mux findITerm A1]] $sinks [expr {$latest - $cts(shift_window) / 3.0}]]
    puts [format "cts: shift mode %-5s mean arrival %.3f ns, %d delay cells" $name [mean [arrivals $sinks]] $added]
}

# Hold the clock network as built
# Timing repair would otherwise resize and move its cells for skew on purpose, which undoes the
# balance and the memory leads. The walk runs from the clock ports through every buffer, mux and
# gate down to the registers.
set front [lmap port {core_clk pix_clk lens_clk scan_clk} {[$block findBTerm $port] getNet}]
set held 0
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        if {[$net isDoNotTouch]} {
            continue
        }
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst findITerm SCD] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {S GATE SCE}} {
                continue
            }
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                incr held
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}
puts "cts: $held clock network cells held"

# Time the built trees
# The constraints are read again, so that the port budgets count from the mean arrival of the
# built trees, and the shift-mode settings above are undone.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the core and pixel arrivals
foreach {name sinks} [list core $core_sinks pix $pix_sinks] {
    set times [arrivals $sinks]
    puts [format "cts: %s registers %d, arrival %.3f to %.3f ns, mean %.3f, skew %.3f" $name [llength $sinks] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# Repair setup at the slow corner and hold at both
# scan_en is left free for the hold repair, so that every chain link gets its delay cells.
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts(hold_margin)
set_case_analysis 0 [get_ports scan_en]

# Legalize
puts "cts: [join_memory_fences] cells on memory pins moved into the fences of their pin registers"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Trim the memory leads again after the repairs
# The hold repair and the legalization after it move the pin registers' leaf buffers and the
# cells on the memory pins, which left the leads of release 2.1's strip memories 2 and 3 4 and 5
# ps over 0.6 ns, and five leads of the gated design 20 to 70 ps over, on the estimates that the
# clock tree stage is judged on. A memory still over 0.6 ns gets one more delay cell at its clock
# pin, unless that takes its lead under the plan's 0.45 ns. The route stage trims again on the
# global routes, with its margin for the routed wires.
# The held clock nets keep the wire estimates of the tree as built, so they are freed for a new
# estimate of the legalized places, which a later reading of the database gives, and held again.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
    }
}
estimate_parasitics -placement
foreach net $held_nets {
    $net setDoNotTouch 1
}
lassign $cts(sram_lead) lead_low lead_high
set trimmed 0
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} {
        continue
    }
    set registers [pin_registers $memory]
    set clock_pin [$memory findITerm A_CLK]
    set before [expr {[mean [arrivals $registers]] - [lindex [arrivals [list $clock_pin]] 0]}]
    if {$before <= $lead_high} {
        continue
    }
    set net [$clock_pin getNet]
    $net setDoNotTouch 0
    pad_pins [list $clock_pin] [list $clock_pin] [expr {[lindex [arrivals [list $clock_pin]] 0] + 0.01}]
    set buffer [driver_of [$clock_pin getNet]]
    set after [expr {[mean [arrivals $registers]] - [lindex [arrivals [list $clock_pin]] 0]}]
    if {$after < $lead_low} {
        foreach object [list $buffer [$clock_pin getNet] [[$buffer findITerm A] getNet]] {
            $object setDoNotTouch 0
        }
        remove_delay_cell $buffer
        puts [format "cts: memory %s left at %.3f ns, since a trim took it to %.3f ns" [$memory getName] $before $after]
    } else {
        $buffer setDoNotTouch 1
        [$clock_pin getNet] setDoNotTouch 1
        incr trimmed
        puts [format "cts: memory %s trimmed after the repairs from %.3f to %.3f ns" [$memory getName] $before $after]
    }
    $net setDoNotTouch 1
}
puts "cts: $trimmed memory leads trimmed after the repairs"

# Report timing by corner
estimate_parasitics -placement
report_timing_by_corner cts: $out_dir/timing.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $out_dir/hold_paths.txt
report_design_area
report_design_area > $out_dir/area.txt

write_db $out_dir/$design.odb
