# Shared procedures of the project's proof scripts
#
# A proof script sets proof_label (the prefix of its lines, such as "lane-window"), proof_name
# (its name in the verdict line, such as "LANE WINDOW"), proof_dir (its folder under tests) and
# proof_breaks (the break kinds that it takes), and then sources this file, which reads the
# command line into break_kind, work and timeout, and makes the work folder.

set usage "usage: tclsh tests/$proof_dir/prove.tcl \[--break [join $proof_breaks |]\] \[--work DIR\] \[--timeout SECONDS\]"
set break_kind ""
set work ""
set timeout 1800
foreach {option value} $argv {
    switch -- $option {
        --break { set break_kind $value }
        --work { set work $value }
        --timeout { set timeout $value }
        default { puts $usage; exit 2 }
    }
}
if {$break_kind ni [concat [list ""] $proof_breaks]} {
    puts $usage
    exit 2
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set here [file join $root tests $proof_dir]
if {$work eq ""} {
    set work [file join $root build checks [expr {$break_kind eq "" ? $proof_dir : "${proof_dir}_break_$break_kind"}]]
}
set work [file normalize $work]
file delete -force $work
file mkdir $work

proc fail {message} {
    global proof_label proof_name
    puts "$proof_label: $message"
    puts "$proof_name FAIL"
    exit 1
}

proc read_text {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return $text
}

proc write_text {path text} {
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
}

# Replace one line of a copy, and check that exactly that line changed
proc edit_line {text pattern replacement what} {
    global proof_label
    set lines [split $text "\n"]
    set found [lsearch -all -regexp $lines $pattern]
    if {[llength $found] != 1} {
        fail "$what: [llength $found] lines match '$pattern', not one"
    }
    set index [lindex $found 0]
    set line [lindex $lines $index]
    regsub -- $pattern $line $replacement edited
    if {$edited eq $line} {
        fail "$what: the edit left line [expr {$index + 1}] as it was"
    }
    puts "$proof_label: $what, line [expr {$index + 1}]: '[string trim $line]' is now '[string trim $edited]'"
    return [join [lreplace $lines $index $index $edited] "\n"]
}

# Run a job and read its verdict
# Only a proof passes: a failed, undecided or stopped job fails the check.
proc prove {work job what timeout} {
    global proof_label
    puts "$proof_label: $job: $what (at most $timeout s)"
    set log [file join $work $job.log]
    set start [clock seconds]
    set status 0
    cd $work
    if {[catch {exec timeout $timeout sby -f -d $job $job.sby > $log 2>@1} message options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
    }
    set seconds [expr {[clock seconds] - $start}]
    set text [read_text $log]
    foreach line [split $text "\n"] {
        if {[regexp {summary: (.*(returned|failed assertion|successful proof|counterexample trace|Assert failed).*)$} $line -> summary]} {
            puts "$proof_label:   $summary"
        }
    }
    if {$status == 124} {
        return "timed out after $seconds s"
    }
    if {$status != 0 || ![regexp {DONE \(PASS, rc=0\)} $text]} {
        regexp {DONE \(([A-Z]+), rc=(\d+)\)} $text -> verdict code
        if {[info exists verdict]} {
            return "$verdict (exit $status) after $seconds s, see $log"
        }
        return "no verdict (exit $status) after $seconds s, see $log"
    }
    puts "$proof_label: $job passed in $seconds s"
    return ""
}

# Prove a miter and give the verdict
# A bounded search from reset comes first, so that a real difference shows as a trace, then a
# k-induction of the miter's assertions. The miter's include file is written by the caller.
proc prove_miter {top files include search_depth proof_depth proof_what} {
    global work timeout proof_label proof_name start_all
    foreach {mode depth job} [list bmc $search_depth search prove $proof_depth proof] {
        write_text [file join $work $job.sby] [join [list \
            "\[options\]" "mode $mode" "depth $depth" "" \
            "\[engines\]" "smtbmc yices" "" \
            "\[script\]" \
            "read_slang --top $top $files" \
            "prep -top $top" "" \
            "\[files\]" {*}$files $include ""] "\n"]
    }

    set failures {}
    foreach {job what} [list \
        search "a search for a difference within $search_depth cycles of a reset" \
        proof "k-induction at depth $proof_depth, $proof_what"] {
        set problem [prove $work $job $what $timeout]
        if {$problem ne ""} {
            puts "$proof_label: $job: $problem"
            lappend failures $job
        }
    }

    set seconds [expr {[clock seconds] - $start_all}]
    if {[llength $failures] > 0} {
        puts "$proof_name FAIL: [join $failures {, }] ($seconds s)"
        exit 1
    }
    puts "$proof_name PASS ($seconds s)"
}
