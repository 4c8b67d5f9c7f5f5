# After the IO placer (POST_IO_PLACEMENT_TCL): every signal pin back to its place in the pin
# table PIN_TABLE, the pins of release 1.5 (flow/pins_release.txt, written by scripts/pin_table.tcl),
# so that the block's pins stay where the chip has them whatever the placement does. Fails on a
# port missing from the table, a name in the table that is no port, or a pin that does not land
# exactly on its box. The IO placement step has already written its database when this runs, so
# the script writes it again. Fixing the pins before the IO placer instead makes
# place_pins abort when no pin is left for it to place.
proc fail {message} {
    utl::error FLW 995 $message
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [dict create]
set stream [open $::env(PIN_TABLE)]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} { fail "pin table line is not name, layer and four coordinates: $line" }
    dict set table [lindex $line 0] [lrange $line 1 end]
}
close $stream
set ports [lmap term [$block getBTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}}]
foreach name $ports { if {![dict exists $table $name]} { fail "port $name is not in the pin table" } }
dict for {name entry} $table { if {$name ni $ports} { fail "the pin table names $name, which is no port" } }
set moved 0
dict for {name entry} $table {
    lassign $entry layer x1 y1 x2 y2
    set term [$block findBTerm $name]
    set now {}
    foreach pin [$term getBPins] { foreach box [$pin getBoxes] { lappend now [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }
    if {$now eq $entry} continue
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
        -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    incr moved
}
dict for {name entry} $table {
    set now {}
    foreach pin [[$block findBTerm $name] getBPins] { foreach box [$pin getBoxes] { lappend now [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }
    if {$now ne $entry} { fail "pin $name is at {$now}, not at {$entry} of the pin table" }
}
utl::info FLW 996 "[dict size $table] signal pins as in the pin table, $moved moved there from the IO placer's places"
if {[info exists ::env(RESULTS_DIR)]} {
    set result $::env(RESULTS_DIR)/3_2_place_iop.odb
    if {![file exists $result]} { fail "no $result to write the pins into" }
    write_db $result
    utl::info FLW 997 "pins written into $result"
}
