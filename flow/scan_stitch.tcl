# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/stitch
file mkdir $out_dir

read_libraries
read_db $flow_dir/global/$design.odb
read_sdc $func_sdc
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort each flop into its clock domain
# The regional gates pass core_clk, so the gated flops count as core flops.
set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flop_count
    }
}
set domain_count 0
foreach {clock chains} $scan(chains) {
    set members {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            lappend members $inst
            set domain([$inst getName]) $clock
        }
    }
    dict set flops $clock $members
    incr domain_count [llength $members]
}
if {$domain_count != $flop_count || [array size domain] != $flop_count} {
    error "scan: $flop_count scan flops, but $domain_count sorted into [array size domain] domain places"
}

# Keep the stages of every synchronizer together
# A stage's next stage is the flop whose D input its Q output drives in the same domain.
proc next_stage {inst} {
    global domain
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL" &&
                $domain([$load getName]) eq $domain([$inst getName])} {
            return $load
        }
    }
    return ""
}

set followers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [regexp $scan(sync_stages) [$inst getName]]} {
        set next [next_stage $inst]
        if {$next ne ""} {
            dict set successor [$inst getName] $next
            lappend followers [$next getName]
        } elseif {[string match *first_stage* [$inst getName]]} {
            error "scan: synchronizer stage [$inst getName] drives no next stage"
        }
    }
}
set sync_units 0
foreach {clock chains} $scan(chains) {
    set units {}
    foreach inst [dict get $flops $clock] {
        set name [$inst getName]
        if {$name in $followers} {
            continue
        }
        set unit [list $inst]
        while {[dict exists $successor [[lindex $unit end] getName]]} {
            lappend unit [dict get $successor [[lindex $unit end] getName]]
        }
        if {[llength $unit] > 1} {
            incr sync_units
        }
        lappend units $unit
    }
    dict set domain_units $clock $units
}
puts "scan: $sync_units synchronizers kept whole"

# Order a domain's units into chains by location
# The domain is cut into as many vertical stripes as it has chains, each with an equal share of
# flops. A chain runs north up the west half of its stripe and back south down the east half,
# so that both of its ends lie near the scan pins on the south edge. Within a band of rows the
# direction alternates. A core chain passes freely between the regional gates' branches and
# gets no lockup latch there, because the branches are balanced to well within the skew target
# and the hold repair after the tree pads every chain link with scan_en left free.
proc band_order {units ascending} {
    set band [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set row [expr {$y / $band}]
        set x_key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$ascending ? $row : -$row}] $x_key $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

proc order_chains {units chains} {
    set keyed {}
    set total 0
    foreach unit $units {
        lappend keyed [list [lindex [centre [lindex $unit 0]] 0] $unit]
        incr total [llength $unit]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set result {}
    set stripe {}
    set count 0
    set done 0
    foreach entry $keyed {
        lappend stripe [lindex $entry 1]
        incr count [llength [lindex $entry 1]]
        if {$count >= double($total) * ($done + 1) / $chains && [llength $result] < $chains - 1} {
            lappend result $stripe
            set stripe {}
            incr done
        }
    }
    lappend result $stripe
    set ordered {}
    foreach stripe $result {
        set half [expr {[llength $stripe] / 2}]
        set west [lrange $stripe 0 [expr {$half - 1}]]
        set east [lrange $stripe $half end]
        set chain [concat [band_order $west 1] [band_order $east 0]]
        # Move a synchronizer off the end of the chain
        set last [expr {[llength $chain] - 1}]
        for {set index $last} {$index >= 0 && [llength [lindex $chain $index]] > 1} {incr index -1} {}
        if {$index < 0} {
            error "scan: a chain holds only synchronizers"
        }
        if {$index != $last} {
            set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
        lappend ordered [concat {*}$chain]
    }
    return $ordered
}

set chain_index 0
set chain_list {}
foreach {clock chains} $scan(chains) {
    foreach chain [order_chains [dict get $domain_units $clock] $chains] {
        lappend chain_list [list $chain_index $clock $chain]
        incr chain_index
    }
}

# Wire each chain from scan_in[n] to scan_out[n]
proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Remove the driver of a net that has no loads left, and so on back through buffers and ties
proc remove_dead_drivers {net} {
    set removed 0
    while {$net ne "" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} {
            break
        }
        set next ""
        set input [$driver findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

set removed_cells 0
foreach entry $chain_list {
    lassign $entry index clock chain
    set in_term [$block findBTerm "$scan(in_port)\[$index\]"]
    set out_term [$block findBTerm "$scan(out_port)\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "scan: no ports for chain $index"
    }
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan(in_port)\[$index\]"]
        $in_term connect $net
    }
    foreach inst $chain {
        set input [$inst findITerm SCD]
        if {[$input getNet] ne "NULL"} {
            error "scan: [$inst getName] is stitched already"
        }
        $input connect $net
        set net [net_of $block [$inst findITerm Q] "scan_link_[$inst getId]"]
    }

    # Remove the tie that held the port low, and any buffers behind it
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        $out_term disconnect
        incr removed_cells [remove_dead_drivers $old_net]
    }
    $out_term connect $net
    puts [format "scan: chain %2d %-9s %5d flops, %s to %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
puts "scan: $removed_cells tie and buffer cells removed from the scan outputs"

# Check that every scan flop sits in exactly one chain
set stitched 0
foreach entry $chain_list {
    incr stitched [llength [lindex $entry 2]]
}
if {$stitched != $flop_count} {
    error "scan: $stitched flops stitched of $flop_count"
}

# Write the chain lists for the shift simulation
# Each chain is listed from the flop that scan_in[n] feeds to the flop that drives scan_out[n].
file mkdir $flow_dir/scan
set report [open $flow_dir/scan/chains.txt w]
puts $report "# Scan chains of $design, written by flow/scan_stitch.tcl"
puts $report "# chain INDEX CLOCK LENGTH, then one flop a line from scan_in to scan_out"
foreach entry $chain_list {
    lassign $entry index clock chain
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain {
        puts $report [$inst getName]
    }
}
close $report
puts "scan: $stitched flops in [llength $chain_list] chains, listed in $flow_dir/scan/chains.txt"

write_db $out_dir/$design.odb
