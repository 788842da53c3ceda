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
    global proof_label gate_model_checked
    if {!$gate_model_checked && [regexp {multiclock on} [read_text [file join $work $job.sby]]]} {
        check_gate_model
    }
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

# Find clock gates in a job's files
proc gated {files} {
    global work
    foreach name $files {
        if {[regexp {\mclock_gate\s+\w+\s*\(} [read_text [file join $work $name]]]} {
            return 1
        }
    }
    return 0
}

# Copy the gate wrapper and the model of its cell
proc gate_files {} {
    global work root
    file copy -force [file join $root rtl clock_gate.sv] [file join $root tests common sg13g2_slgcp_1.sv] $work
    return {clock_gate.sv sg13g2_slgcp_1.sv}
}

# List the registers of a module
# Yosys names each register by the wire that its output drives.
proc list_registers {module files} {
    global work timeout
    if {[gated $files]} {
        set files [concat $files [gate_files]]
    }
    cd $work
    if {[catch {exec timeout $timeout yosys -q -l registers_$module.log -p \
            "read_slang --top $module [join $files]; prep -top $module; tee -q -o registers_$module.txt select -list t:*dff* %x:+\[Q\] t:*dff* %d" \
            2>@1} message]} {
        fail "the register list of $module failed: $message"
    }
    set registers {}
    foreach line [split [read_text registers_$module.txt] "\n"] {
        if {[regexp "^$module/(\[A-Za-z_\]\\w*)\$" $line -> name]} {
            lappend registers $name
        }
    }
    return [lsort -unique $registers]
}

# Write a proof job
# Depths are given in clock cycles. An input left open would be free in each copy apart, so the
# front end takes it as an error.
#
# A job whose copies hold a clock gate runs with multiclock on. It reads the wrapper, a model of
# its kit cell and a clock held to change on every step, so each cycle takes two steps and the
# depths double. Inputs and the reset may change on any step, which covers every driver on the
# clock. The latch in each gate is state too. Every entry gate's enable is ORed with the
# inverted reset, and each run holds the reset until the first rising edge, so the latches of
# both copies hold 1 from the first low phase on.
proc write_job {job mode depth engine top files {commands {}} {includes {}}} {
    global work root proof_label
    set options [list "mode $mode"]
    set reads {}
    if {[gated $files]} {
        set files [concat $files [gate_files] ${top}_clock.sv]
        file copy -force [file join $root tests common clock_toggle.v] $work
        write_text [file join $work ${top}_clock.sv] "bind $top clock_toggle u_clock_toggle (.clock(clock));\n"
        lappend includes clock_toggle.v
        lappend reads "read_verilog -formal clock_toggle.v"
        lappend options "multiclock on"
        if {$depth ne ""} {
            set depth [expr {2 * $depth}]
        }
        puts "$proof_label: $job: clock gates found, so the job takes two steps per clock cycle"
    }
    if {$depth ne ""} {
        lappend options "depth $depth"
    }
    write_text [file join $work $job.sby] [join [list \
        "\[options\]" {*}$options "" \
        "\[engines\]" $engine "" \
        "\[script\]" {*}$reads \
        "read_slang -W error=unconnected-input-port --top $top [join $files]" \
        "prep -top $top" {*}$commands "" \
        "\[files\]" {*}$files {*}$includes ""] "\n"]
}

# Check the gate model
# A register behind the modelled gate must hold what a register with the gate's enable as its
# load enable holds, on every step from a reset. The multiclock flow rewrites the latch as a
# register on the rising edge, and this check covers that rewrite too. It runs once, ahead of
# the first gated job.
set gate_model_checked 0

proc check_gate_model {} {
    global work root timeout gate_model_checked
    set gate_model_checked 1
    file copy -force [file join $root tests common gate_check.sv] $work
    write_job gate prove 2 "smtbmc yices" gate_check gate_check.sv
    set problem [prove $work gate "the gate model against a register with a load enable" $timeout]
    if {$problem ne ""} {
        fail "gate: $problem"
    }
}

# Prove a miter and give the verdict
# A bounded search from reset comes first, so that a real difference shows as a trace, then a
# k-induction of the miter's assertions. The miter's include file is written by the caller.
proc prove_miter {top files include search_depth proof_depth proof_what} {
    global work timeout proof_label proof_name start_all
    write_job search bmc $search_depth "smtbmc yices" $top $files {} $include
    write_job proof prove $proof_depth "smtbmc yices" $top $files {} $include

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
