# Netlist copies for the checks

if {[llength $argv] < 3} {
    puts stderr "usage: edit_netlist.tcl IN OUT remove-output PORT | swap-nets NET NET | cut-scan INSTANCE | remove-cells PREFIX \[KEEP_LIST\]"
    exit 2
}
lassign $argv source target action
set arguments [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# Replace one exact piece of text, and stop unless it occurs exactly once
proc replace_once {text old new what} {
    set first [string first $old $text]
    if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
        puts stderr "edit_netlist: $what found [expr {$first < 0 ? "nowhere" : "more than once"}]"
        exit 1
    }
    return [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
}

switch -- $action {
    remove-output {
        # Drop the port from the header and keep its bits as an inner wire
        set port [lindex $arguments 0]
        set header_end [string first ";" $text]
        set header [string range $text 0 $header_end]
        set ports [regsub -all {\s+} [regsub {^[^(]*\(} [string trimright $header ";)"] ""] ""]
        set names [split $ports ,]
        if {$port ni $names} {
            puts stderr "edit_netlist: no port $port in the header"
            exit 1
        }
        set kept [lsearch -all -inline -exact -not $names $port]
        regexp {^([^(]*\()} $header -> opening
        set text [string replace $text 0 $header_end "$opening[join $kept ",\n    "]);"]
        if {![regexp -line "^\\s*output\\s+(\\\[\[^\]\]+\\\]\\s+)?$port;" $text declaration]} {
            puts stderr "edit_netlist: no output declaration of $port"
            exit 1
        }
        set text [replace_once $text $declaration [regsub {output} $declaration wire] "the declaration of $port"]
        puts "edit_netlist: $port removed from the ports"
    }
    swap-nets {
        # Exchange two nets at every pin, so their drivers trade loads and ports
        lassign $arguments first second
        set pattern {[][\\.()*+?{}^$|]}
        set count [regexp -all -- [regsub -all $pattern "($first)" {\\&}] $text]
        set back [regexp -all -- [regsub -all $pattern "($second)" {\\&}] $text]
        if {$count == 0 || $back == 0} {
            puts stderr "edit_netlist: $first or $second is not connected"
            exit 1
        }
        set text [string map [list "($first)" "($second)" "($second)" "($first)"] $text]
        puts "edit_netlist: $first and $second swapped at $count and $back pins"
    }
    cut-scan {
        # Tie the scan input of one flop low, which cuts its chain there
        set instance [lindex $arguments 0]
        set name [string map {\\ ""} $instance]
        set start [string first " \\$name " $text]
        if {$start < 0} {
            set start [string first " $name (" $text]
        }
        if {$start < 0} {
            puts stderr "edit_netlist: no instance $name"
            exit 1
        }
        set end [string first ";" $text $start]
        set cell [string range $text $start $end]
        if {![regexp {\.SCD\(([^()]|\([^()]*\))*\)} $cell connection]} {
            puts stderr "edit_netlist: $name has no SCD pin"
            exit 1
        }
        set cell [replace_once $cell $connection ".SCD(1'b0)" "the SCD pin of $name"]
        set text [string replace $text $start $end $cell]
        puts "edit_netlist: scan input of $name tied low, was $connection"
    }
    remove-cells {
        # Drop every instance whose name begins with the prefix, but those in the keep list
        set prefix [lindex $arguments 0]
        set keep {}
        if {[llength $arguments] > 1} {
            set file [open [lindex $arguments 1]]
            foreach line [split [read $file] \n] {
                if {![string match #* $line] && [string trim $line] ne ""} {
                    dict set keep [lindex $line 1] 0
                }
            }
            close $file
            if {[dict size $keep] == 0} {
                puts stderr "edit_netlist: [lindex $arguments 1] lists no cell"
                exit 1
            }
        }
        set pattern "\n\\s*\\S+\\s+\\\\?([regsub -all {[][\\.()*+?{}^$|]} $prefix {\\&}]\\S*)\\s+\\(\[^;\]*;"
        set kept ""
        set start 0
        set count 0
        foreach {whole name} [regexp -all -indices -inline -- $pattern $text] {
            set name [string range $text {*}$name]
            if {[dict exists $keep $name]} {
                dict incr keep $name
                continue
            }
            append kept [string range $text $start [expr {[lindex $whole 0] - 1}]]
            set start [expr {[lindex $whole 1] + 1}]
            incr count
        }
        set text [append kept [string range $text $start end]]
        if {$count == 0} {
            puts stderr "edit_netlist: no instance begins with $prefix"
            exit 1
        }
        dict for {name found} $keep {
            if {$found != 1} {
                puts stderr "edit_netlist: $name is to be kept but found $found times"
                exit 1
            }
        }
        puts "edit_netlist: $count instances beginning with $prefix removed, [dict size $keep] kept"
    }
    default {
        puts stderr "edit_netlist: unknown action $action"
        exit 2
    }
}

set file [open $target w]
puts -nonewline $file $text
close $file
