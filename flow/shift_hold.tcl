# Shift-mode hold repair

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/shift
file mkdir $out_dir

# Read the tree with the shift constraints alone
# The scan ports are timed only in shift mode, against the mean arrival of the chain ends, and a
# session that holds the functional constraints as well leaves some of their paths untimed.
read_corner_libraries
read_db $flow_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $place(dont_use)
estimate_parasitics -placement
report_timing_by_corner {shift: before repair,} $out_dir/timing_before.txt

# Repair hold at both corners
# The scan inputs' hold moved by up to 0.13 ns from the placement estimate to the extracted wires,
# where the first whole sign-off runs found it, so for this repair alone their -min input delay
# lies lower by shift(port_hold_extra), and their paths keep that much more in hand. The
# constraints as written are read again by every later stage.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -min [expr {-$shift(port_hold_extra)}] [get_ports {scan_in*}]
repair_timing -hold -hold_margin $cts(hold_margin)

# Legalize
puts "shift: [join_memory_fences] cells on memory pins moved into the fences of their pin registers"
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_timing_by_corner {shift: repaired,} $out_dir/timing.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $out_dir/hold_paths.txt
write_db $out_dir/$design.odb
