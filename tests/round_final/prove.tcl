#!/usr/bin/env tclsh
# Round final proof

set proof_label round-final
set proof_name "ROUND FINAL"
set proof_dir round_final
set proof_breaks {free}
source [file join [file dirname [info script]] .. common proof_lib.tcl]
set start_all [clock seconds]

# Copy the units without their concurrent assertions
# The formal front end takes no concurrent assertions.
proc strip_assertions {name} {
    global root
    set text [read_text [file join $root rtl $name]]
    set count [regsub -all {\n[ \t]*(\w+[ \t]*:[ \t]*)?assert property[^;]*;} $text "" text]
    puts "round-final: rtl/$name copied without its $count assertions"
    return $text
}
set fit [strip_assertions subpixel_fit.sv]
set sequencer [strip_assertions burst_sequencer.sv]
set divider [strip_assertions divider.sv]
foreach {name text} [list subpixel_fit.sv $fit burst_sequencer.sv $sequencer divider.sv $divider] {
    if {[regexp {\massert\M} $text]} {
        fail "an assertion is left in the copy of rtl/$name"
    }
}

# Make the mutant
# The final-round test compares base + LANES - 1 instead of base + LANES with the beamlet count.
set mutant [edit_line $fit {^(\s*round_final <= \{1'b0, round_beamlet_base\} \+ 6'\()LANES(\) >= 6'\(BEAMLETS\);)$} \
    {\1LANES - 1\2} "mutant, round_final from base + LANES - 1"]
set mutant [edit_line $mutant {^module subpixel_fit #\($} "module subpixel_fit_mutant #(" "mutant module name"]

# Check that the fit takes its base from the sequencer alone
# The top must join the two ports by one net that nothing else drives or reads.
set top [read_text [file join $root rtl wobble_detector.sv]]
set uses [regexp -all -inline -line {^.*\mround_beamlet_base\M.*$} $top]
set expected {{    logic [4:0]             round_beamlet_base;} {        .round_beamlet_base  (round_beamlet_base),} {        .round_beamlet_base (round_beamlet_base),}}
if {$uses ne $expected} {
    fail "rtl/wobble_detector.sv uses round_beamlet_base in other lines than the declaration and the two ports: $uses"
}
if {![regexp {u_burst_sequencer \((?:[^;])*?\.round_beamlet_base  \(round_beamlet_base\)} $top] ||
    ![regexp {u_subpixel_fit \((?:[^;])*?\.round_beamlet_base \(round_beamlet_base\)} $top]} {
    fail "rtl/wobble_detector.sv does not join the sequencer's round_beamlet_base to the fit's"
}
puts "round-final: the top joins the sequencer's round_beamlet_base to the fit and to nothing else"

# Write the miter
set miter [read_text [file join $here round_final_miter.sv]]
if {$break_kind eq "free"} {
    set miter [edit_line $miter {^(\s*assign base = )sequencer_base;$} {\1free_base;} \
        "--break free, the fits take any base"]
    set miter [edit_line $miter {^\s*assert \(32'\(sequencer_base\) % LANES == 0.*$} {} \
        "--break free, base lemma left out"]
    puts "round-final: --break free gives the fits a base of any value, so this run must fail"
}
write_text [file join $work round_final_miter.sv] $miter
write_text [file join $work subpixel_fit.sv] $fit
write_text [file join $work subpixel_fit_mutant.sv] $mutant
write_text [file join $work burst_sequencer.sv] $sequencer
write_text [file join $work divider.sv] $divider

# List the registers of the fit and its divider
set held {}
foreach {module prefix files} {subpixel_fit "" {divider.sv subpixel_fit.sv} divider u_divider. divider.sv} {
    set registers [list_registers $module $files]
    if {[llength $registers] == 0} {
        fail "no register found in $module, see [file join $work registers_$module.txt]"
    }
    foreach name $registers {
        lappend held "  always_comb begin" "    if (reset_n) begin" \
            "      assert (u_original.$prefix$name == u_mutant.$prefix$name);" "    end" "  end" ""
    }
    puts "round-final: [llength $registers] registers of $module are held equal: [join $registers { }]"
}
if {[lsearch -exact $held "      assert (u_original.round_final == u_mutant.round_final);"] < 0} {
    fail "round_final is not among the registers held equal"
}
write_text [file join $work fit_registers.svh] [join $held "\n"]

# Prove the miter
# The round lemma, the base lemma, the lane bound and the register equalities are inductive
# together at depth 1.
prove_miter round_final_miter {divider.sv subpixel_fit.sv subpixel_fit_mutant.sv burst_sequencer.sv round_final_miter.sv} fit_registers.svh 8 1 \
    "the fit as written against the copy with base + LANES - 1"
