#!/usr/bin/env tclsh
# Window shift enable proof

set proof_label lane-window
set proof_name "LANE WINDOW"
set proof_dir lane_window
set proof_breaks {window schedule}
source [file join [file dirname [info script]] .. common proof_lib.tcl]

# Copy the RTL without its concurrent assertions
# The formal front end takes no concurrent assertions, and the schedule they check in
# simulation is proved here instead.
foreach module {correlator_lane peak_search burst_sequencer} {
    set text [read_text [file join $root rtl $module.sv]]
    set count [regsub -all {\n[ \t]*\w+[ \t]*:[ \t]*assert property[^;]*;} $text "" stripped]
    if {$count == 0} {
        fail "no assertion found to leave out of rtl/$module.sv"
    }
    set copy($module) $stripped
    puts "lane-window: rtl/$module.sv copied without its $count assertions"
}

# Make the mutant
# Each row start reloads the window, and the schedule gives the lane an unbroken run of
# issues from each round's first issue, so the enable should change no output.
set window_enable {^(\s*end else if \()issue(\) begin)$}
set window_shift {window\[p\] <= issue_row_start \? loaded : shifted;}
set lines [split $copy(correlator_lane) "\n"]
set shift_line [lsearch -regexp $lines $window_shift]
if {$shift_line < 1 || ![regexp $window_enable [lindex $lines [expr {$shift_line - 1}]]]} {
    fail "the window's shift enable was not found in rtl/correlator_lane.sv"
}
set enable_line [expr {$shift_line - 1}]
set enable_value [expr {$break_kind eq "window" ? "issue_row_start" : "1'b1"}]
regsub $window_enable [lindex $lines $enable_line] "\\1$enable_value\\2" edited
set lines [lreplace $lines $enable_line $enable_line $edited]
puts "lane-window: mutant, line [expr {$enable_line + 1}] of correlator_lane: [string trim $edited]"
set mutant [edit_line [join $lines "\n"] {^module correlator_lane \($} "module correlator_lane_mutant (" "mutant module name"]
if {$break_kind eq "window"} {
    puts "lane-window: --break window lets the window load at row starts but never shift, so this run must fail"
}

set schedule $copy(burst_sequencer)
if {$break_kind eq "schedule"} {
    set schedule [edit_line $schedule {issue_first\[0\] <= frame == 4'd0 && phase == 3'd0;} \
        "issue_first\[0\] <= frame == 4'd1 \\&\\& phase == 3'd0;" "--break schedule"]
    puts "lane-window: --break schedule moves mac_first to a round's second frame, so this run must fail"
}

write_text [file join $work correlator_lane.sv] $copy(correlator_lane)
write_text [file join $work peak_search.sv] $copy(peak_search)
write_text [file join $work correlator_lane_mutant.sv] $mutant
write_text [file join $work burst_sequencer.sv] $schedule
file copy [file join $here window_miter.sv] [file join $here schedule_check.sv] $work

# Write the proof jobs
# A bounded search from reset comes before the lane proof, so that a real difference shows as a
# trace rather than as an undecided induction. Both cut the product registers of the two copies
# (see window_miter.sv). The schedule proof finds its own invariant, because the sequencer's
# counters defeat a short induction.
set lane_files {correlator_lane.sv peak_search.sv correlator_lane_mutant.sv window_miter.sv}
set cut {
    "cutpoint w:u_original.even_product w:u_original.odd_product w:u_mutant.even_product w:u_mutant.odd_product"
    "opt_clean"
}
write_job lane prove 2 "smtbmc yices" window_miter $lane_files $cut
write_job lane_search bmc 6 "smtbmc yices" window_miter $lane_files $cut
write_job schedule prove "" "abc pdr" schedule_check {burst_sequencer.sv schedule_check.sv}

set failures {}
foreach {job what} {
    schedule "the issue schedule of every lane on the burst sequencer"
    lane_search "a search for a difference within 6 cycles of a reset"
    lane "the lane with its window shifted on every cycle against the lane as written"
} {
    set problem [prove $work $job $what $timeout]
    if {$problem ne ""} {
        puts "lane-window: $job: $problem"
        lappend failures $job
    }
}

if {[llength $failures] > 0} {
    puts "LANE WINDOW FAIL: [join $failures {, }]"
    exit 1
}
puts "LANE WINDOW PASS"
