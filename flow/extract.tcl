# Hand-off parasitics

source [file join [file dirname [info script]] settings.tcl]
set def_file [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$flow_dir/final/$design.def"}]
set spef_file [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$::env(VIEW_DIR)/spef/nominal.spef"}]

# Read the routed layout with the kit's LEFs
# The DEF is read rather than the database, because the database keeps the via resistance of
# the platform's estimates (setRC.tcl), a tenth of the technology LEF's.
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $def_file

# Extract at nominal RC
file mkdir [file dirname $spef_file]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
puts "extract: nominal parasitics of $def_file written to $spef_file"
