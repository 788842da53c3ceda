# Spare cell map

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $flow_dir/final/$design.def

# Draw the cells and macros without wires, the spares highlighted
# The display controls act only inside the viewer, so the drawing runs there.
proc spare_map {} {
    global flow_dir spares
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Highlight selected" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -name $spares(prefix)* -type Inst -highlight 0
    save_image -width 1400 $flow_dir/final/spares.png
}
gui::show spare_map false
puts "picture: $flow_dir/final/spares.png"
