# Hand-off parasitics

source [file join [file dirname [info script]] settings.tcl]
set view_dir $::env(VIEW_DIR)

# Read the routed layout with the kit's LEFs
# The DEF is read rather than the database, because the database keeps the via resistance of
# the platform's estimates (setRC.tcl), a tenth of the technology LEF's.
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $flow_dir/final/$design.def

# Extract at nominal RC
file mkdir $view_dir/spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/spef/nominal.spef
puts "extract: nominal parasitics written"
