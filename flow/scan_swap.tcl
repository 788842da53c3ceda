# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set out_dir $flow_dir/scan
file mkdir $out_dir

read_db $flow_dir/floorplan/$design.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set enable_port [$block findBTerm $scan(enable_port)]
if {$enable_port eq "NULL"} {
    error "scan: no port $scan(enable_port)"
}
set enable_net [$enable_port getNet]

# Swap every flop for its scan twin
# The scan data inputs stay open until the chains are stitched by location after global
# placement, which is how an early sign-off run tells unstitched chains apart.
set swapped 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists scan_twin($name)]} {
        if {[string match sg13g2_df* $name]} {
            incr plain_flops
            puts "scan: $name at [$inst getName] has no scan twin"
        }
        continue
    }
    set twin [$db findMaster $scan_twin($name)]
    set inst_name [$inst getName]
    set region [$inst getRegion]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    foreach {pin net} $links {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
}
if {$plain_flops > 0} {
    error "scan: $plain_flops flops have no scan twin"
}
puts "scan: swapped $swapped flops"

# Count the flops by domain for the chains
# Each domain's share of flops sets how many of its chains the stitching step will make.
read_libraries
read_sdc $func_sdc
foreach {clock chains} $scan(chains) {
    set count [llength [all_registers -clock [get_clocks $clock] -edge_triggered -cells]]
    puts [format "scan: %-9s %6d flops in %2d chains of about %d" $clock $count $chains [expr {($count + $chains - 1) / $chains}]]
}

write_db $out_dir/$design.odb
