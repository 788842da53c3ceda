# Metal change picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $flow_dir/final/$design.def

# Read the spares in use and the nets they drive or take
set used {}
set file [open $flow_dir/metal/spares_used.txt]
foreach line [split [read $file] \n] {
    if {![string match #* $line] && [string trim $line] ne ""} {
        lappend used [lindex $line 1]
    }
}
close $file
set nets {}
foreach name $used {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] 1
        }
    }
}
puts "picture: [llength $used] spares in use, [dict size $nets] nets"

# Draw the cells, the spares in use and their nets highlighted over the wires
# The display controls act only inside the viewer, so the drawing runs there.
proc change_map {} {
    global flow_dir used nets
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Highlight selected" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $used {
        select -name $name -type Inst -highlight 0
    }
    foreach name [dict keys $nets] {
        select -name [string map {[ \\[ ] \\]} $name] -type Net -highlight 1
    }
    save_image -width 1400 $flow_dir/final/metal_change.png
}
gui::show change_map false
puts "picture: $flow_dir/final/metal_change.png"
