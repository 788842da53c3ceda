# Clock report by region

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the database of the stage named by CLOCK_STAGE, at the slow corner
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set source $flow_dir/$stage/$design.odb
if {![file exists $source]} {
    puts "clock: no database $source"
    exit 1
}
puts "clock: reading $source"
read_libraries
read_db $source
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Read the parasitics of a corner, extract the routed wires, or estimate them from the places
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CLOCK_SPEF)]} {
    puts "clock: reading $::env(CLOCK_SPEF)"
    read_spef $::env(CLOCK_SPEF)
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set failures 0
set lines {}
set verdicts {}

proc result {name ok detail} {
    global failures lines verdicts
    set verdict [expr {$ok ? "ok" : "MISSED"}]
    lappend lines [format "%-40s %-6s %s" $name $verdict $detail]
    lappend verdicts [list $name $verdict $detail]
    puts "clock: $name $verdict ($detail)"
    if {!$ok} {
        incr failures
    }
}

proc spread {pins} {
    set times [arrivals $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list $low [mean $times] $high [expr {$high - $low}]]
}

# Add the plain registers below a clock net
# The flow's own search keeps scan flops alone, so a spare register that a metal change clocked
# is traced up from its clock pin here, and counts in its tree's skew.
proc registers_below {net} {
    set pins [flops_of [sinks_below $net]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set current [$clock_pin getNet]
        for {set depth 0} {$current ne "NULL" && $current ne $net && $depth < 32} {incr depth} {
            set driver "NULL"
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
                set current "NULL"
            } else {
                set current [[$driver findITerm A] getNet]
            }
        }
        if {$current eq $net} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

proc memories_below {net} {
    set pins {}
    foreach pin [sinks_below $net] {
        if {[[[$pin getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Gather the regions
# Each region holds its registers and the clock pins of its memories, since the skew target
# spans every sink of the domain.
set core_mux [clock_mux_of core_clk]
set pix_mux [clock_mux_of pix_clk]
set lens_mux [clock_mux_of lens_clk]
set regions {}
set gated {}
set memory_pins {}
foreach inst [regional_gates] {
    set net [[$inst findITerm GCLK] getNet]
    set flops [registers_below $net]
    set memories [memories_below $net]
    dict set regions [$inst getName] [concat $flops $memories]
    lappend gated {*}$flops
    lappend memory_pins {*}$memories
}
if {[dict size $regions] != $cts(gate_count)} {
    puts "clock: found [dict size $regions] regional gates, the plan has $cts(gate_count)"
    exit 1
}
set ungated [registers_below [[$core_mux findITerm X] getNet]]
set ungated_memories [memories_below [[$core_mux findITerm X] getNet]]
dict set regions "core_clk ungated" [concat $ungated $ungated_memories]
lappend memory_pins {*}$ungated_memories

# Check that every memory clock pin is a sink of the core tree
set memory_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr memory_count
    }
}
if {[llength [lsort -unique $memory_pins]] != $memory_count} {
    puts "clock: found [llength [lsort -unique $memory_pins]] memory clock pins below the core tree, the design has $memory_count memories"
    exit 1
}

# Gather the entry gates of each region
# An entry gate hangs below a regional gate, on the ungated core branches or on pix_clk, through
# buffers alone.
proc entry_gates_below {net} {
    set gates {}
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[is_entry_gate $inst]} {
                    lappend gates $inst
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                }
            }
        }
        set front $next
    }
    return $gates
}

set entry_regions {}
set entry_total 0
foreach {name net} [concat {*}[lmap gate [regional_gates] {list [$gate getName] [[$gate findITerm GCLK] getNet]}] \
        [list "core_clk ungated" [[$core_mux findITerm X] getNet] pix_clk [[$pix_mux findITerm X] getNet]]] {
    set gates [entry_gates_below $net]
    set flops {}
    foreach gate $gates {
        lappend flops {*}[flops_of [sinks_below [[$gate findITerm GCLK] getNet]]]
    }
    dict set entry_regions $name [list [llength $gates] $flops]
    incr entry_total [llength $gates]
    if {$name eq "core_clk ungated"} {
        lappend gated {*}$flops
    }
}
if {$entry_total != [llength [entry_gates]]} {
    puts "clock: found $entry_total entry gates below the regions, the design has [llength [entry_gates]]"
    exit 1
}
set core {}
dict for {name pins} $regions {
    foreach pin $pins {
        if {$pin ni $memory_pins} {
            lappend core $pin
        }
    }
}
set core_sinks [concat $core $memory_pins]
set pix [registers_below [[$pix_mux findITerm X] getNet]]
set lens [registers_below [[$lens_mux findITerm X] getNet]]
dict set regions pix_clk $pix
dict set regions lens_clk $lens
foreach {name pins} [list core $core pix $pix lens $lens] {
    if {[llength $pins] == 0} {
        puts "clock: no $name flops found below the clock mux"
        exit 1
    }
}

# Tabulate each region
set table [list [format "%-40s %6s %8s %8s %8s %8s" region sinks min mean max skew]]
dict for {name pins} [concat $regions [list core_clk $core_sinks "core_clk registers" $core]] {
    if {[llength $pins] == 0} {
        puts "clock: region $name has no flops"
        exit 1
    }
    lassign [spread $pins] low average high skew
    lappend table [format "%-40s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $pins] $low $average $high $skew]
    set figures($name) [list $low $average $high $skew]
}

# Tabulate the entry gates of each region
lappend table "" [format "%-40s %6s %6s %8s %8s %8s %8s" "entry gates below" gates flops min mean max skew]
dict for {name entry} $entry_regions {
    lassign $entry count pins
    if {$count == 0} {
        set figures(entry,$name) {0 0 0 0}
        lappend table [format "%-40s %6d %6d" $name 0 0]
        continue
    }
    lassign [spread $pins] low average high skew
    set figures(entry,$name) [list $low $average $high $skew]
    lappend table [format "%-40s %6d %6d %8.3f %8.3f %8.3f %8.3f" $name $count [llength $pins] $low $average $high $skew]
}

# Check the core tree over every sink, the memory clock pins included
proc extreme {pins which} {
    set times [arrivals $pins]
    set index [lsearch -exact -real $times [tcl::mathfunc::$which {*}$times]]
    return [list [pin_name [lindex $pins $index]] [lindex $times $index]]
}
lassign $figures(core_clk) low average high skew
lassign [extreme $core_sinks min] earliest_pin earliest
lassign [extreme $core_sinks max] latest_pin latest
set core_mean [lindex $figures(core_clk registers) 1]
result core_insertion [expr {$high <= $cts(max_insertion)}] \
    [format "latest %.3f ns, at most %.1f" $high $cts(max_insertion)]
result core_skew [expr {$skew <= $cts(target_skew)}] \
    [format "%.3f ns over %d sinks, at most %.1f, from %s at %.3f to %s at %.3f" $skew [llength $core_sinks] \
        $cts(target_skew) $earliest_pin $earliest $latest_pin $latest]
set share [expr {double([llength $gated]) / [llength $core]}]
result gated_share [expr {$share >= $cts(gated_share)}] \
    [format "%d of %d core flops, %.1f%%, at least %.0f%%" [llength $gated] [llength $core] [expr {100 * $share}] [expr {100 * $cts(gated_share)}]]

# Check the pixel and lens trees
lassign $figures(pix_clk) low average high skew
result pix_insertion [expr {abs($average - $cts(pix_insertion)) <= $cts(padding_tolerance)}] \
    [format "mean %.3f ns, %.1f within %.2f" $average $cts(pix_insertion) $cts(padding_tolerance)]
result pix_skew [expr {$skew <= $cts(pix_skew)}] [format "%.3f ns, at most %.1f" $skew $cts(pix_skew)]
lassign $figures(lens_clk) low average high skew
result lens_insertion [expr {abs($average - $core_mean) <= $cts(padding_tolerance)}] \
    [format "mean %.3f ns, the core's %.3f within %.2f" $average $core_mean $cts(padding_tolerance)]

# Check each memory's lead on its pin registers
# The range is the plan's (section Budgets): 0.45 ns leaves the read its slack after the
# register's wire, and 0.6 ns is the core skew target. The flow aims inside it with a margin
# (cts(sram_lead)), since its estimates read the leads up to 0.06 ns longer than extraction.
set lead_low 0.45
set lead_high 0.6
set leads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set registers [pin_registers $inst]
    if {[llength $registers] == 0} {
        result "lead [$inst getName]" 0 "no pin registers found"
        continue
    }
    set register_mean [mean [arrivals $registers]]
    set clock_pin [lindex [arrivals [list [$inst findITerm A_CLK]]] 0]
    set lead [expr {$register_mean - $clock_pin}]
    result "lead [$inst getName]" [expr {$lead >= $lead_low && $lead <= $lead_high}] \
        [format "%.3f ns ahead of %d registers, %.2f to %.2f" $lead [llength $registers] $lead_low $lead_high]
    lappend leads [list [$inst getName] [llength $registers] $register_mean $clock_pin $lead]
}

# Check the shift-mode arrivals against the core's
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set shift_core [mean [arrivals $core]]
foreach {name pins} [list pix $pix lens $lens] {
    set shift_mean [mean [arrivals $pins]]
    result "shift $name" [expr {abs($shift_mean - $shift_core) <= $cts(shift_window)}] \
        [format "mean %.3f ns against the core's %.3f, within %.2f" $shift_mean $shift_core $cts(shift_window)]
}

# Tabulate each region on the scan clock
lappend table "" [format "%-40s %6s %8s %8s %8s %8s" "scan_clk region" sinks min mean max skew]
dict for {name pins} [concat $regions [list core_clk $core_sinks "core_clk registers" $core]] {
    lassign [spread $pins] low average high skew
    lappend table [format "%-40s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $pins] $low $average $high $skew]
    set shift_figures($name) [list $low $average $high $skew]
}
set everything [concat $core_sinks $pix $lens]
lassign [spread $everything] low average high skew
lappend table [format "%-40s %6d %8.3f %8.3f %8.3f %8.3f" "scan_clk" [llength $everything] $low $average $high $skew]
set shift_figures(scan_clk) [list $low $average $high $skew]

# Write the report
set report_path [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$flow_dir/$stage/clock_report.txt"}]
set report [open $report_path w]
puts $report "Clock arrivals at the slow corner from $source, 5% late derate in, ns"
if {[info exists ::env(CLOCK_SPEF)]} {
    puts $report "Parasitics from $::env(CLOCK_SPEF)"
}
puts $report ""
puts $report [join $table \n]
puts $report ""
puts $report [join $lines \n]
close $report
puts [join $table \n]

# Write the figures for the clock report document
# Each line holds tab-separated fields: kind, name, then counts and times in ns.
if {[info exists ::env(CLOCK_DATA)]} {
    set data [open $::env(CLOCK_DATA) w]
    foreach name [concat [dict keys $regions] [list core_clk "core_clk registers"]] {
        set pins [dict get [concat $regions [list core_clk $core_sinks "core_clk registers" $core]] $name]
        puts $data [join [concat func [list [string map [list \\ ""] $name]] [llength $pins] $figures($name)] \t]
        puts $data [join [concat shift [list [string map [list \\ ""] $name]] [llength $pins] $shift_figures($name)] \t]
    }
    puts $data [join [concat shift scan_clk [llength $everything] $shift_figures(scan_clk)] \t]
    puts $data [join [list gated core_clk [llength $gated] [llength $core]] \t]
    puts $data [join [list sink earliest [string map [list \\ ""] $earliest_pin] $earliest] \t]
    puts $data [join [list sink latest [string map [list \\ ""] $latest_pin] $latest] \t]
    dict for {name entry} $entry_regions {
        lassign $entry count pins
        puts $data [join [concat entry [list [string map [list \\ ""] $name]] $count [llength $pins] $figures(entry,$name)] \t]
    }
    puts $data [join [list window lead $lead_low $lead_high] \t]
    foreach lead $leads {
        lassign $lead name count register_mean clock_pin value
        puts $data [join [list lead [string map [list \\ ""] $name] $count $clock_pin $register_mean $value] \t]
    }
    foreach verdict $verdicts {
        puts $data [join [concat verdict [string map [list \\ ""] $verdict]] \t]
    }
    close $data
    puts "clock: figures written to $::env(CLOCK_DATA)"
}

# Judge the targets, unless the figures are only reported
# The targets are set at the nominal RC of the flow, so figures at another RC corner are reported
# against them without failing the run.
if {[info exists ::env(CLOCK_TARGETS)] && $::env(CLOCK_TARGETS) eq "report"} {
    puts "clock: $failures figures outside the targets, reported only"
    exit 0
}
if {$failures > 0} {
    puts "clock: $failures figures missed their targets"
    exit 1
}
puts "clock: every figure met its target"
