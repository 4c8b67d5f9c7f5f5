set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre_x [[$block getCoreArea] xCenter]
set centre_y [[$block getCoreArea] yCenter]

# bank rows
set north {}
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] + [$box yMax] > 2 * $centre_y} { lappend north $box } else { lappend south $box }
    }
}

# the free stretch of an edge between the banks of a row, less a margin, in microns
proc opening {boxes centre dbu} {
    set low [tcl::mathfunc::max 0 {*}[lmap box $boxes {expr {[$box xMax] < $centre ? [$box xMax] : 0}}]]
    set high [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box xMin] > $centre ? [$box xMin] : 1e12}}]]
    return [format "%.2f-%.2f" [expr {$low / double($dbu) + 20.0}] [expr {$high / double($dbu) - 20.0}]]
}

# Symbols enter between the two I/Q pairs and bytes leave between the extrinsic banks.
# Clocks, resets, ring and test ports sit on the west edge between the bank rows.
set pins {north {} south {} west {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- [$bterm getName] {
        in_* { dict lappend pins north [$bterm getName] }
        out_* { dict lappend pins south [$bterm getName] }
        default { dict lappend pins west [$bterm getName] }
    }
}
set west_low [expr {[tcl::mathfunc::max {*}[lmap box $south {$box yMax}]] / double($dbu) + 20.0}]
set west_high [expr {[tcl::mathfunc::min {*}[lmap box $north {$box yMin}]] / double($dbu) - 20.0}]
set_io_pin_constraint -region top:[opening $north $centre_x $dbu] -pin_names [dict get $pins north]
set_io_pin_constraint -region bottom:[opening $south $centre_x $dbu] -pin_names [dict get $pins south]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $west_low $west_high] -pin_names [dict get $pins west]
