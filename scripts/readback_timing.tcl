# Hand-off timing views read back

set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN)
set step $::env(READBACK_STEP)

proc fail {message} {
    puts "readback: $message"
    exit 1
}

# Timing model
# Its cell must stand alone in its library, with the block's pins.
if {$step eq "model"} {
    set model $::env(READBACK_MODEL)
    read_liberty $model
    set library [file rootname [file tail $model]]
    if {[llength [get_lib_cells $library/*]] != 1 || [llength [get_lib_cells $library/$design]] != 1} {
        fail "$model does not hold the one cell $design"
    }
    set pins [get_lib_pins $library/$design/*]
    puts "readback: $library, [llength $pins] pins"
    exit 0
}

# Netlist, parasitics and constraints of one corner
set corner $step
if {$corner ni {slow fast}} {
    fail "unknown step $step"
}
foreach library $::env(READBACK_LIBS) {
    read_liberty $library
}
read_verilog $view_dir/verilog/$design.v
link_design $design
set mode [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : "func"}]
set limit [expr {[info exists ::env(READBACK_LIMIT)] ? $::env(READBACK_LIMIT) : 0.0}]
read_spef $view_dir/spef/${design}_$corner.spef
read_sdc $view_dir/sdc/${design}_$mode.sdc

# Check that every driven net has parasitics
# A memory output that drives nothing has no wire, and so no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no annotation summary"
}
set open_outputs 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net]] <= 1} {
        incr open_outputs
    } else {
        fail "$name drives a net without parasitics at the $corner corner"
    }
}
if {$open_outputs != $unannotated} {
    fail "$unannotated drivers without parasitics, of which $open_outputs drive nothing"
}
puts "readback: every driven net has parasitics, $open_outputs outputs drive nothing"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "readback: %s corner, %s mode, worst setup slack %.3f ns, hold slack %.3f ns" \
    $corner $mode [expr {$setup * 1e9}] [expr {$hold * 1e9}]]

# Hold the slack to the limit
if {$setup * 1e9 < $limit || $hold * 1e9 < $limit} {
    fail [format "worst slack below %.3f ns at the %s corner in %s mode" $limit $corner $mode]
}
