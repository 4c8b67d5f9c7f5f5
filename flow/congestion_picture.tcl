# An ImageMagick drawing of the global routing congestion of GRT_DB, one pixel per
# PICTURE_SCALE um: usage of each routing cell from white through yellow to red at 100%,
# black above it, with the banks outlined in grey. The router's heat map is filled only in a
# GUI session and not from stored guides, so this runs under openroad -gui with an offscreen
# display and routes the database again with the stage's own layer settings.
# Under the GUI, exit 1 still leaves status 0, so a failure raises an error instead.
proc fail {message} {
    puts "FAIL $message"
    error $message
}

foreach name {GRT_DB PROJECT_FLOW PICTURE_SCALE PICTURE_MVG} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
read_db $::env(GRT_DB)
source $::env(PROJECT_FLOW)/route_layers.tcl
global_route -congestion_iterations 30
set table $::env(PICTURE_MVG).csv
gui::dump_heatmap Routing $table

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale $::env(PICTURE_SCALE)
set die [$block getDieArea]
set width [expr {int(ceil([$die dx] / double($dbu) / $scale))}]
set height [expr {int(ceil([$die dy] / double($dbu) / $scale))}]
set out [open $::env(PICTURE_MVG).part w]
puts $out "viewbox 0 0 $width $height"
puts $out "fill white rectangle 0,0 $width,$height"

proc rectangle {out style x0 y0 x1 y1} {
    global scale height
    puts $out [format "%s rectangle %.1f,%.1f %.1f,%.1f" $style \
        [expr {$x0 / $scale}] [expr {$height - $y1 / $scale}] [expr {$x1 / $scale}] [expr {$height - $y0 / $scale}]]
}

set cells 0
set worst 0.0
set input [open $table]
gets $input
while {[gets $input line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 usage
    if {![string is double -strict $usage]} { fail "unread line in $table: $line" }
    incr cells
    set worst [expr {max($worst, $usage)}]
    if {$usage >= 100.0} {
        set colour black
    } elseif {$usage >= 50.0} {
        set colour [format "#ff%02x00" [expr {int(255 * (100.0 - $usage) / 50.0)}]]
    } else {
        set colour [format "#ffff%02x" [expr {int(255 * (50.0 - $usage) / 50.0)}]]
    }
    if {$usage > 5.0} { rectangle $out "stroke none fill $colour" $x0 $y0 $x1 $y1 }
}
close $input
if {$cells == 0} { fail "the routing heat map of $::env(GRT_DB) is empty" }

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    rectangle $out "stroke #707070 stroke-width 2 fill none" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
close $out
file rename -force $::env(PICTURE_MVG).part $::env(PICTURE_MVG)
puts [format "congestion picture: %d routing cells, worst usage %.1f%%" $cells $worst]
