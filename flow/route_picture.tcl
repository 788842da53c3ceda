# Routed layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $flow_dir/final/$design.def
save_image -width 1400 $flow_dir/final/$design.png
puts "picture: $flow_dir/final/$design.png"
