read_db $::env(DECAP_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Decap cells take the wide gaps between logic, because the plain fill cells leave Activ
# under the kit's global density minimum. They keep a margin from every other cell and from
# the supply straps' via stacks, because a decap cell beside some cells or under a via
# stack breaks Metal1 spacing.
set margin [expr {int(1.92 * $dbu)}]
set strap_margin [expr {int(2.0 * $dbu)}]
set decap_masters [list [[ord::get_db] findMaster sg13g2_decap_8] [[ord::get_db] findMaster sg13g2_decap_4]]

remove_fillers

# strap keep-outs
set keepouts {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            lappend keepouts [list [expr {[$box xMin] - $strap_margin}] [expr {[$box xMax] + $strap_margin}]]
        }
    }
}

# cells by row
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend row_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

proc gaps {spans start end} {
    set result {}
    set cursor $start
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        set left [expr {min($left, $end)}]
        if {$left > $cursor} {
            lappend result [list $cursor $left]
        }
        set cursor [expr {max($cursor, $right)}]
    }
    if {$end > $cursor} {
        lappend result [list $cursor $end]
    }
    return $result
}

set count 0
set area 0
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set occupied {}
    if {[dict exists $row_cells $row_y]} {
        foreach span [dict get $row_cells $row_y] {
            lassign $span left right
            lappend occupied [list [expr {$left - $margin}] [expr {$right + $margin}]]
        }
    }
    lappend occupied {*}$keepouts
    foreach gap [gaps $occupied $row_x $row_end] {
        lassign $gap left right
        set left [expr {$row_x + (($left - $row_x + $site_width - 1) / $site_width) * $site_width}]
        foreach master $decap_masters {
            set width [$master getWidth]
            while {$left + $width <= $right} {
                set inst [odb::dbInst_create $block $master "decap_$count"]
                $inst setOrient [$row getOrient]
                $inst setLocation $left $row_y
                $inst setPlacementStatus PLACED
                incr count
                set area [expr {$area + $width * [$master getHeight]}]
                set left [expr {$left + $width}]
            }
        }
    }
}
puts [format "decap cells: %d, %.0f um2" $count [expr {double($area) / $dbu / $dbu}]]

global_connect
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(DECAP_RESULT)
