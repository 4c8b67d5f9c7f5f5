# The band along each bank's pin edge is kept for its read capture register and, later, the
# hold delay cells of its inputs. Each capture flop is fixed in the band opposite its own
# read data pin, on the two rows nearest the bank in turn. The rest of the band and the
# keep-out strips beside it are blocked around the flops, since the detailed placer rejects
# a fixed cell on a blocked site. Two sites are left free to the right of each flop for the
# resizer's larger twin. Beside the bank itself the rows are cut (rows.tcl).
source $::env(PROJECT_FLOW)/banks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set keepout $::env(BANK_KEEPOUT)

set row_orient [dict create]
foreach row_object [$block getRows] {
    dict set row_orient [[$row_object getBBox] yMin] [$row_object getOrient]
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [$macro getName]
    lassign [pin_band $block $macro $::env(BANK_BAND_ROWS) $::env(BANK_CLEARANCE)] lx low ux high
    if {$low < [[$macro getBBox] yMin] / double($dbu)} {
        set lanes [list [expr {$high - $row}] [expr {$high - 2 * $row}]]
    } else {
        set lanes [list $low [expr {$low + $row}]]
    }

    set pairs [capture_flops $macro]
    if {[llength $pairs] != [llength [read_pins $macro]]} {
        utl::error FLW 921 "found [llength $pairs] capture flops for the [llength [read_pins $macro]] read data pins of $name"
    }
    set taken [dict create]
    set order [lsort -integer -index 2 [lmap pair $pairs {list {*}$pair [lindex [pin_centre [lindex $pair 1]] 0]}]]
    foreach lane {0 1} {
        set y [lindex $lanes $lane]
        set items {}
        set positions {}
        set free $lx
        for {set i $lane} {$i < [llength $order]} {incr i 2} {
            lassign [lindex $order $i] flop pin pin_x
            set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
            set x [snap [expr {max($pin_x / double($dbu) - $width / 2, $free)}] $core_lx $site ceil]
            lappend items $flop
            lappend positions $x
            set free [expr {$x + $width + 2 * $site}]
        }
        set excess [expr {max(0.0, $free - $ux)}]
        foreach flop $items x $positions {
            set x [snap [expr {$x - $excess}] $core_lx $site floor]
            $flop setOrient [dict get $row_orient [expr {round($y * $dbu)}]]
            $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $flop setPlacementStatus FIRM
            dict lappend taken [expr {round($y * $dbu)}] [list $x [expr {$x + [[$flop getMaster] getWidth] / double($dbu) + 2 * $site}]]
        }
    }

    for {set y $low} {$y < $high - $row / 2} {set y [expr {$y + $row}]} {
        set start [expr {max($lx - $keepout, $core_lx)}]
        set key [expr {round($y * $dbu)}]
        foreach used [lsort -real -index 0 [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]] {
            lassign $used x0 x1
            if {$x0 > $start} {
                create_blockage -region [list $start $y $x0 [expr {$y + $row}]]
            }
            set start $x1
        }
        set end [expr {min($ux + $keepout, $core_ux)}]
        if {$end > $start} {
            create_blockage -region [list $start $y $end [expr {$y + $row}]]
        }
    }
    utl::info FLW 922 "$name: [llength $pairs] capture flops fixed along its pin edge"
}
