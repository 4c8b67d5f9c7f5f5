# Listed cell inputs (flow/antenna_pins.txt) join the pins that place_edge_diodes gives a diode
# (flow/edge_diodes.tcl, which must be sourced first). A listed instance or pin that the database
# does not hold stops the ECO.
proc ::antenna_listed_pins {block path} {
    set pins {}
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 2} { utl::error FLW 997 "$path: cannot read '$line'" }
        lassign $line name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { utl::error FLW 998 "$path: no instance $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            utl::error FLW 999 "$path: $name has no connected input $pin"
        }
        lappend pins $iterm
    }
    close $stream
    return $pins
}

set ::antenna_pins_file $::env(PROJECT_FLOW)/antenna_pins.txt
if {[info procs ::edge_diode_pins_edges] eq ""} {
    rename ::edge_diode_pins ::edge_diode_pins_edges
}
proc ::edge_diode_pins {block} {
    set listed [antenna_listed_pins $block $::antenna_pins_file]
    utl::info FLW 989 "[llength $listed] listed cell inputs from [file tail $::antenna_pins_file]"
    return [concat [edge_diode_pins_edges $block] $listed]
}
