# Spare cells for metal-only ECOs (specification, Spare cells).
#
# Sourced at the end of the tapcell step, after the banks, their pin bands and the cut rows
# exist, so global placement finds the spare cells already fixed.
#
# Groups of spare cells stand on a staggered lattice over the standard-cell area. The lattice
# pitch is the largest that gives at least SPARE_GROUPS lattice points whose group fits on free
# rows; the rows, banks, blockages and fixed cells are read from the database. Each group is three
# rows of cells abutting one another, every input tied low by a tie cell of the group that drives
# at most eight pins, every output left open. The cells are LOCKED. All but the flop and its own tie
# cell are also dont_touch; a dont_touch flop stops the tree builder on this kit, so the flop is
# kept by its LOCKED status and its tie net alone. Names start with spare_, which scan stitching,
# the cell count and the spare-cell check use. The list of spare cells is written to spares.txt in RESULTS_DIR.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set target $::env(SPARE_GROUPS)
set edge [expr {round($::env(SPARE_EDGE_KEEPOUT) * $dbu)}]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 980 "spare cell master $name not found" }
    return $master
}

# A group, row by row: {kind master} pairs, and which tie cell drives each cell's inputs.
# Kind names are what the spare-cell check reports.
set pattern {
    {{flop sg13g2_sdfrbpq_1 0} {tie sg13g2_tielo -}}
    {{gate sg13g2_slgcp_1 1} {mux sg13g2_mux2_1 1} {xor sg13g2_xor2_1 1} {tie sg13g2_tielo -}}
    {{nand sg13g2_nand2_2 2} {nand sg13g2_nand2_2 2} {nor sg13g2_nor2_2 2} {nor sg13g2_nor2_2 2}
     {inv sg13g2_inv_2 3} {aoi sg13g2_a21oi_1 3} {oai sg13g2_o21ai_1 3} {buf sg13g2_buf_4 3}
     {tie sg13g2_tielo -} {tie sg13g2_tielo -}}
}

# rows as {y x0 x1 orient}, obstacles as {x0 y0 x1 y1}, all in database units
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] || [$inst isFixed]} {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The symbol and byte pins enter through the openings between the banks of a bank row
# (flow/pins.tcl), which therefore stay free of spare cells over the banks' height.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks [$inst getBBox] }
}
foreach left $banks {
    set gap ""
    foreach right $banks {
        if {[$right yMin] != [$left yMin] || [$right xMin] <= [$left xMax]} continue
        if {$gap eq "" || [$right xMin] < $gap} { set gap [$right xMin] }
    }
    if {$gap ne "" && $gap - [$left xMax] > round(2 * $::env(BANK_CHANNEL) * $dbu)} {
        lappend obstacles [list [$left xMax] [$left yMin] $gap [$left yMax]]
        utl::info FLW 985 "pin opening kept free of spare cells: [expr {[$left xMax] / double($dbu)}] to [expr {$gap / double($dbu)}] um"
    }
}

# the orientation of the row that holds x0..x1 at y, or "" if no single row does or an obstacle is in the way
proc free_span {y x0 x1} {
    global rows obstacles row_height
    if {![dict exists $rows $y]} { return "" }
    set orient ""
    foreach segment [dict get $rows $y] {
        lassign $segment r0 r1 o
        if {$r0 <= $x0 && $x1 <= $r1} { set orient $o }
    }
    if {$orient eq ""} { return "" }
    set y1 [expr {$y + $row_height}]
    foreach box $obstacles {
        lassign $box b0 c0 b1 c1
        if {$b0 < $x1 && $x0 < $b1 && $c0 < $y1 && $y < $c1} { return "" }
    }
    return $orient
}

# widths of the pattern's rows, and the whole group's width
set widths {}
foreach line $pattern {
    set w 0
    foreach cell $line { incr w [[spare_master [lindex $cell 1]] getWidth] }
    lappend widths $w
}
set group_width [tcl::mathfunc::max {*}$widths]
set group_rows [llength $pattern]

# the lower left corner of a group near x, y, or "" when none fits within half a pitch
proc group_site {x y pitch} {
    global core site_width row_height group_width group_rows edge taken
    set origin_x [$core xMin]
    set origin_y [$core yMin]
    set x [expr {$x - $group_width / 2}]
    set y [expr {$y - $group_rows * $row_height / 2}]
    set x [expr {$origin_x + round(double($x - $origin_x) / $site_width) * $site_width}]
    set y [expr {$origin_y + round(double($y - $origin_y) / $row_height) * $row_height}]
    set reach [expr {$pitch / 2}]
    # nearest first: rows outward, then sites outward
    for {set dy 0} {$dy * $row_height <= $reach} {incr dy} {
        foreach sy [expr {$dy == 0 ? {1} : {1 -1}}] {
            set gy [expr {$y + $sy * $dy * $row_height}]
            if {$gy < [$core yMin] + $edge || $gy + $group_rows * $row_height > [$core yMax] - $edge} continue
            for {set dx 0} {$dx * $site_width <= $reach} {incr dx} {
                foreach sx [expr {$dx == 0 ? {1} : {1 -1}}] {
                    set gx [expr {$x + $sx * $dx * $site_width}]
                    if {$gx < [$core xMin] + $edge || $gx + $group_width > [$core xMax] - $edge} continue
                    set fits 1
                    set gx1 [expr {$gx + $group_width}]
                    set gy1 [expr {$gy + $group_rows * $row_height}]
                    foreach box $taken {
                        lassign $box b0 c0 b1 c1
                        if {$b0 < $gx1 && $gx < $b1 && $c0 < $gy1 && $gy < $c1} { set fits 0 }
                    }
                    if {!$fits} continue
                    for {set r 0} {$r < $group_rows} {incr r} {
                        if {[free_span [expr {$gy + $r * $row_height}] $gx [expr {$gx + $group_width}]] eq ""} {
                            set fits 0
                            break
                        }
                    }
                    if {$fits} {
                        lappend taken [list $gx $gy $gx1 $gy1]
                        return [list $gx $gy]
                    }
                }
            }
        }
    }
    return ""
}

# lattice points, staggered by half a pitch on alternate lattice rows, with a pitch that shrinks
# from the area's square root until the groups that fit reach the target
proc lattice {pitch} {
    global core edge taken
    set sites {}
    set taken {}
    set lx [expr {[$core xMin] + $edge}]
    set ux [expr {[$core xMax] - $edge}]
    set ly [expr {[$core yMin] + $edge}]
    set uy [expr {[$core yMax] - $edge}]
    set ny [expr {max(1, int(floor(double($uy - $ly) / $pitch)))}]
    set step_y [expr {double($uy - $ly) / $ny}]
    set nx [expr {max(1, int(floor(double($ux - $lx) / $pitch)))}]
    set step_x [expr {double($ux - $lx) / $nx}]
    for {set j 0} {$j < $ny} {incr j} {
        set y [expr {round($ly + ($j + 0.5) * $step_y)}]
        set shift [expr {$j % 2 ? 0.75 : 0.25}]
        for {set i 0} {$i < $nx} {incr i} {
            set x [expr {round($lx + ($i + $shift) * $step_x)}]
            set site [group_site $x $y [expr {round(min($step_x, $step_y))}]]
            if {$site ne ""} { lappend sites $site }
        }
    }
    return $sites
}

set area [expr {double([$core dx] - 2 * $edge) * ([$core dy] - 2 * $edge)}]
set pitch [expr {sqrt($area / $target)}]
while {1} {
    set sites [lattice [expr {round($pitch)}]]
    if {[llength $sites] >= $target} break
    set pitch [expr {$pitch * 0.98}]
}
utl::info FLW 981 "spare groups: [llength $sites] at a lattice pitch of [format %.1f [expr {$pitch / $dbu}]] um"

# Global connection skips dont_touch cells, so the spare cells are joined to the supply here.
proc supply_net {name type} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSpecial
        $net setSigType $type
    }
    return $net
}
set supply [dict create VDD [supply_net VDD POWER] VSS [supply_net VSS GROUND]]

# cells, ties and nets
set list_file [open $::env(RESULTS_DIR)/spares.txt w]
puts $list_file "# spare cells written by flow/spares.tcl: name master x_um y_um orient group kind"
set tie_pins {}
set group 0
foreach site [lsort -index 0 -integer [lsort -index 1 -integer $sites]] {
    lassign $site gx gy
    set tag [format "spare_g%02d" $group]
    set ties {}
    set loads [dict create]
    set count [dict create]
    set cells {}
    for {set r 0} {$r < $group_rows} {incr r} {
        set y [expr {$gy + $r * $row_height}]
        set orient [free_span $y $gx [expr {$gx + $group_width}]]
        set x $gx
        foreach cell [lindex $pattern $r] {
            lassign $cell kind master_name tie
            # the clock gate stands in every other group
            if {$kind eq "gate" && $group % 2} continue
            set master [spare_master $master_name]
            set n [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
            dict set count $kind [expr {$n + 1}]
            set name "${tag}_${kind}$n"
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} { utl::error FLW 986 "cannot create $name: the database already holds it" }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[dict exists $supply $pin]} { $iterm connect [dict get $supply $pin] }
            }
            incr x [$master getWidth]
            if {$kind eq "tie"} {
                lappend ties $inst
            } else {
                dict lappend loads $tie $inst
            }
            lappend cells [list $inst $kind]
        }
    }
    # tie cell 0 serves the flop, the others one input list each
    foreach index {0 1 2 3} tie $ties {
        if {$index eq "" || $tie eq ""} {
            utl::error FLW 982 "$tag: tie cells and input lists do not pair up"
        }
        # A tie net named like its tie cell breaks the SPEF name map, so the nets end in _low.
        set net [odb::dbNet_create $block "${tag}_low$index"]
        [$tie findITerm L_LO] connect $net
        set pins 0
        foreach inst [expr {[dict exists $loads $index] ? [dict get $loads $index] : {}}] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                    incr pins
                }
            }
        }
        if {$pins == 0 || $pins > 8} {
            utl::error FLW 983 "$tag: tie $index drives $pins pins"
        }
        if {$index != 0} {
            $net setDoNotTouch 1
            $tie setDoNotTouch 1
        }
    }
    foreach item $cells {
        lassign $item inst kind
        if {$kind ni {tie flop}} { $inst setDoNotTouch 1 }
        set location [$inst getLocation]
        puts $list_file [format "%s %s %.3f %.3f %s %d %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
            [$inst getOrient] $group $kind]
    }
    incr group
}
close $list_file
utl::info FLW 984 "spare cells placed in $group groups, list in $::env(RESULTS_DIR)/spares.txt"
