# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set view_dir $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
read_db $flow_dir/final/$design.odb

# Layout views: abstract and netlists
# Every layer that carries shapes is blocked over the whole die, so the abstract leaves the chip
# no room inside the block on Metal1 to Metal5 and keeps the TopMetal1 straps as power pins.
if {$step eq "layout"} {
    file mkdir $view_dir/lef $view_dir/verilog
    write_abstract_lef -bloat_occupied_layers $view_dir/lef/$design.lef

    # Free TopMetal1 in the abstract
    # Its only shapes are the power straps, which stand in the abstract as pins, and the cover
    # that the abstract writer adds would hide them from the chip's TopMetal2 vias.
    set file [open $view_dir/lef/$design.lef]
    set text [read $file]
    close $file
    if {![regexp -indices {\n *OBS\n.*?\n *END\n} $text obstruction]} {
        puts "views: no obstruction in the abstract"
        exit 1
    }
    lassign $obstruction first last
    set cover [string range $text $first $last]
    if {[regsub -all {\n *LAYER TopMetal1 ;\n *RECT [^;\n]+;} $cover "" cover] != 1} {
        puts "views: expected one TopMetal1 cover in the abstract"
        exit 1
    }
    set text [string replace $text $first $last $cover]
    set file [open $view_dir/lef/$design.lef w]
    puts -nonewline $file $text
    close $file
    write_verilog -remove_cells [concat $route(fill_cells) $route(decap_cells)] $view_dir/verilog/$design.v
    # Keep the decaps in the netlist with supplies, since their devices show in a chip's LVS
    write_verilog -include_pwr_gnd -remove_cells $route(fill_cells) $view_dir/verilog/${design}_power.v
    puts "views: abstract and netlists written"
    exit 0
}

# Mode constraints as the chip times the block
# The committed constraints are read on the routed design with its clock trees propagated.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
if {$step eq "sdc"} {
    read_libraries
    read_spef $view_dir/spef/${design}_slow.spef
    read_sdc $project/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    file mkdir $view_dir/sdc
    write_sdc $view_dir/sdc/${design}_$mode.sdc
    puts "views: $mode constraints written"
    exit 0
}

# Timing model of one mode at one corner
# Each corner is written in a session of its own, because with both corners loaded the fast model
# takes the slow corner's clock-to-output delays. The constraints leave out the port drivers and
# the derates, which the chip applies to the model's arcs itself.
set corner $::env(VIEW_CORNER)
if {$step ne "liberty" || $corner ni {slow fast}} {
    puts "views: unknown step $step or corner $corner"
    exit 1
}
if {$corner eq "slow"} {
    read_libraries
} else {
    read_liberty $cell_fast_lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_fast_1p32V_m55C.lib
    }
}
read_spef $view_dir/spef/${design}_$corner.spef
read_sdc $view_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
file mkdir $view_dir/lib
write_timing_model -library_name ${design}_${mode}_$corner $view_dir/lib/${design}_${mode}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 1
puts "views: $mode timing model at the $corner corner written"
