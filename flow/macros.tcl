set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# The one engine reads all six banks, so the banks stand around the core's centre line
# rather than at the corners. That halves the wire from each bank's capture register to the
# engine. The extrinsic banks carry most of those wires (read data, write data, mask and two
# addresses) and face the engine from the south edge in MX, the I/Q banks from the north edge
# in R0. The opening between the two halves of each row takes the symbol pins and the input
# unit on the north edge, and the byte pins on the south edge, so that the output unit's path
# from the I/Q banks to its pins runs straight down the middle. Rank 0 is next to the opening.
set plan {
    iq_ram2  {west 0 north R0}
    iq_ram0  {west 1 north R0}
    iq_ram3  {east 0 north R0}
    iq_ram1  {east 1 north R0}
    ext_ram0 {west 0 south MX}
    ext_ram1 {east 0 south MX}
}
set channel $::env(BANK_CHANNEL)
set centre [expr {($core_lx + $core_ux) / 2}]
set opening $::env(BANK_OPENING)

source $::env(PROJECT_FLOW)/banks.tcl

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(iq_ram\d|ext_ram\d)/u_sram$} [$inst getName] -> bank]} {
        set macro($bank) $inst
    }
}
if {[lsort [array names macro]] ne [lsort [dict keys $plan]]} {
    utl::error FLW 920 "expected banks [lsort [dict keys $plan]], found [lsort [array names macro]]"
}

# The lower edge of every bank lies on a row boundary, which the detailed placer needs.
dict for {bank where} $plan {
    lassign $where side rank edge orientation
    set master [$macro($bank) getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set step [expr {$opening / 2 + $rank * ($width + $channel)}]
    if {$side eq "west"} {
        set x [snap [expr {$centre - $step - $width}] $core_lx $site floor]
    } else {
        set x [snap [expr {$centre + $step}] $core_lx $site ceil]
    }
    if {$edge eq "north"} {
        set y [snap [expr {$core_uy - $height}] $core_ly $row floor]
    } else {
        set y $core_ly
    }
    place_macro -macro_name [$macro($bank) getName] -location [list $x $y] -orientation $orientation -exact
    $macro($bank) setPlacementStatus LOCKED
}
