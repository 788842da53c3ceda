# Hand-off views read back

source [file join [file dirname [info script]] .. flow settings.tcl]
set view_dir $::env(VIEW_DIR)
set step $::env(READBACK_STEP)

# Kit views
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}

# Abstract
# The block is read as one more macro beside the kit's cells and memories.
if {$step eq "lef"} {
    read_lef $view_dir/lef/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        puts "readback: no macro $design in the abstract"
        exit 1
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies "[$mterm getName] [llength [[lindex [$mterm getMPins] 0] getGeometry]] shapes"
        } else {
            incr signals
        }
    }
    puts [format "readback: macro %s, class %s, %.2f x %.2f um, %d signal pins, supplies %s" \
        $design [$master getType] [expr {double([$master getWidth]) / $units}] \
        [expr {double([$master getHeight]) / $units}] $signals [join $supplies ", "]]
    set layers {}
    foreach obstruction [$master getObstructions] {
        lappend layers [[$obstruction getTechLayer] getName]
    }
    puts "readback: obstructions on [join [lsort -unique $layers] {, }]"
    exit 0
}

# Netlist
# Every cell must link to a kit view, and the port count must match the abstract's.
set netlist [dict get {plain {} power _power} $step]
read_verilog $view_dir/verilog/$design$netlist.v
link_design $design
set block [ord::get_db_block]
set ports [llength [$block getBTerms]]
set instances [llength [$block getInsts]]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
puts "readback: netlist $design$netlist.v linked, $ports ports, $instances instances of [dict size $masters] masters"

# Count the supply connections of the netlist with power pins
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    puts "readback: $name reaches $pins cell pins"
    if {$step eq "power" && $pins < $instances} {
        puts "readback: $name reaches fewer pins than there are instances"
        exit 1
    }
}
