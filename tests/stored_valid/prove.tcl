#!/usr/bin/env tclsh
# Stored valid reset proof

set proof_label stored-valid
set proof_name "STORED VALID"
set proof_dir stored_valid
set proof_breaks {mask fresh}
source [file join [file dirname [info script]] .. common proof_lib.tcl]
set start_all [clock seconds]

# Copy the writer without its concurrent assertion
# The formal front end takes no concurrent assertions.
set writer [read_text [file join $root rtl strip_writer.sv]]
set count [regsub -all {\n[ \t]*\w+[ \t]*:[ \t]*assert property[^;]*;} $writer "" writer]
if {$count == 0} {
    fail "no assertion found to leave out of rtl/strip_writer.sv"
}
puts "stored-valid: rtl/strip_writer.sv copied without its $count assertions"

# Make the mutant
# The reset branch of the stored strips loses its stored_valid line, so the flags start at any
# value and keep it through every reset. The other registers keep their resets.
set mutant [edit_line $writer {^(\s*)stored_valid\[h\] <= '0;$} {} "mutant, stored_valid reset removed"]
if {$break_kind eq "fresh"} {
    set mutant [edit_line $mutant {^(\s*)stored_fresh\[h\] <= '0;$} {} "--break fresh, stored_fresh reset removed"]
    puts "stored-valid: --break fresh leaves the fresh flags of the copy unreset too, so this run must fail"
}
set mutant [edit_line $mutant {^module strip_writer \($} "module strip_writer_mutant (" "mutant module name"]
set changed 0
foreach old [split $writer "\n"] new [split $mutant "\n"] {
    if {$old ne $new} {
        incr changed
    }
}
set expected [expr {$break_kind eq "fresh" ? 3 : 2}]
if {$changed != $expected} {
    fail "the mutant differs from the writer in $changed lines, not $expected"
}

# Find every reader of stored_valid
# The sequencer must be its only reader, and the snapshot statement the only place it is read.
foreach path [lsort [glob -directory [file join $root rtl] *.sv]] {
    set name [file tail $path]
    if {$name in {strip_writer.sv burst_sequencer.sv}} {
        continue
    }
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {\mstored_valid\M} $line]} {
            if {$name eq "wobble_detector.sv" &&
                ([regexp {^\s*logic\s+\[1:0\]\[31:0\]\s+stored_valid;$} $line] ||
                 [regexp {^\s*\.stored_valid\s*\(stored_valid\),?$} $line])} {
                continue
            }
            fail "rtl/$name reads stored_valid outside the writer and sequencer ports: [string trim $line]"
        }
    }
}

set sequencer [read_text [file join $root rtl burst_sequencer.sv]]
if {$break_kind eq "mask"} {
    foreach h {0 1} {
        set sequencer [edit_line $sequencer "^(\\s*)&& stored_fresh\\\[$h\\\]\\\[next_beamlet\\\[i\\\]\\\]\$" {} \
            "--break mask, fresh flag of half $h dropped from the snapshot"]
    }
    puts "stored-valid: --break mask makes the snapshot read stored_valid without stored_fresh, so this run must fail"
}

set port_lines [regexp -all -line {^\s*input\s+logic\s+\[1:0\]\[31:0\]\s+stored_valid,$} $sequencer]
set body $sequencer
regsub -all -line {^\s*input\s+logic\s+\[1:0\]\[31:0\]\s+stored_valid,$} $body "" body
if {$port_lines != 1} {
    fail "rtl/burst_sequencer.sv: $port_lines stored_valid input declarations, not one"
}
set statements [regexp -all -inline {[\w\[\]!]+\s*<=\s*[^;]*\mstored_valid\M[^;]*;} $body]
if {[llength $statements] != 1} {
    fail "rtl/burst_sequencer.sv: stored_valid is read in [llength $statements] statements, not one"
}
set statement [lindex $statements 0]
if {[regexp -all {\mstored_valid\M} $body] != [regexp -all {\mstored_valid\M} $statement]} {
    fail "rtl/burst_sequencer.sv reads stored_valid outside the statement '$statement'"
}
regexp {^([^<]+)<=\s*(.*);$} $statement -> target expression
puts "stored-valid: the sequencer reads stored_valid in one statement, to [string trim $target]"

# Write the reader
# The statement's beamlet index becomes the loop variable, and the expression may name nothing
# but the writer's stored flags, so it is taken over exactly as the sequencer has it.
if {![regexp {\mstored_valid\[[01]\]\[(\w+(?:\[\w+\])?)\]} $expression -> beamlet_index]} {
    fail "no beamlet index found in the snapshot expression"
}
set reader_expression [string map [list "\[$beamlet_index\]" {[b]}] $expression]
regsub -all {\n\s*} $reader_expression " " reader_expression
regsub -all {\d*'[sS]?[bodhBODH][0-9a-fA-F_xzXZ]+} $reader_expression "" bare
foreach name [lsort -unique [regexp -all -inline {\m[A-Za-z_]\w*\M} $bare]] {
    if {$name ni {stored_valid stored_fresh stored_sign stored_mean b}} {
        fail "the snapshot expression names $name, which the reader does not have"
    }
}
puts "stored-valid: snapshot\[b\] = $reader_expression"
write_text [file join $work snapshot_reader.sv] [join [list \
    "// Snapshot expression of the burst sequencer" "" \
    "module snapshot_reader (" \
    "  input  logic \[1:0\]\[31:0\]      stored_valid," \
    "  input  logic \[1:0\]\[31:0\]      stored_fresh," \
    "  input  logic \[1:0\]\[31:0\]      stored_sign," \
    "  input  logic \[1:0\]\[31:0\]\[7:0\] stored_mean," \
    "  output logic \[31:0\]           snapshot" \
    ");" "" \
    "  for (genvar b = 0; b < 32; b++) begin : g_beamlet" \
    "    assign snapshot\[b\] = $reader_expression;" \
    "  end" "" \
    "endmodule" ""] "\n"]

write_text [file join $work strip_writer.sv] $writer
write_text [file join $work strip_writer_mutant.sv] $mutant
file copy [file join $here stored_valid_miter.sv] $work

# List the writer's registers
set registers [list_registers strip_writer strip_writer.sv]
if {"stored_valid" ni $registers || "stored_fresh" ni $registers} {
    fail "the register list of the writer holds no stored_valid or stored_fresh, see [file join $work registers.txt]"
}
set held {}
foreach name [lsort -unique $registers] {
    if {$name ne "stored_valid"} {
        lappend held "  always_comb begin" "    if (reset_n) begin" \
            "      assert (u_original.$name == u_mutant.$name);" "    end" "  end" ""
    }
}
write_text [file join $work writer_registers.svh] [join $held "\n"]
puts "stored-valid: [expr {[llength $held] / 6}] registers of the writer besides stored_valid are held equal"

# Prove the miter
# The register equalities and the fresh flag lemma are inductive together at depth 1.
prove_miter stored_valid_miter {strip_writer.sv strip_writer_mutant.sv snapshot_reader.sv stored_valid_miter.sv} writer_registers.svh 8 1 \
    "the writer as written against the copy without the stored_valid reset"
