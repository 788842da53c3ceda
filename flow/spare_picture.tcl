# Spare cell map

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $flow_dir/final/$design.def

# Show the cells and macros without wires, the spares highlighted
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
select -type Inst -name $spares(prefix)* -highlight 0
save_image -width 1400 $flow_dir/final/spares.png
puts "picture: $flow_dir/final/spares.png"
