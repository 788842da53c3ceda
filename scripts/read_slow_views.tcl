# Read the hand-off views at the slow corner in functional mode
# VIEW_DIR names the views and READBACK_LIBS the slow corner's Liberty files. The netlist is
# timed with the hand-off parasitics at maximum RC and the functional constraints, as the
# sign-off times its slow corner.

set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN)
foreach library $::env(READBACK_LIBS) {
    read_liberty $library
}
read_verilog $view_dir/verilog/$design.v
link_design $design
read_spef $view_dir/spef/${design}_slow.spef
read_sdc $view_dir/sdc/${design}_func.sdc
