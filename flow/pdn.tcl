# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizing, for a budget of 100 mW (83 mA at 1.2 V) over a core of about 2,600 x 870 um.
# The workload's 132 mW with two engines, scaled by the cell count, gives about 70 mW.
# A TopMetal1 strap fed from one end drops I P R H / (2 W w), so holding it to 1.25% (15 mV)
# allows a pitch of 113 um at a width of 2.2 um. At 113.4 um each strap serves 3.6 mA, a
# ninth of its DC limit, and two straps of each net still cross every I/Q bank (236.8 um
# wide). A Metal1 rail between two straps drops about 0.15 mV.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 113.4 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Metal5 stripes cross the Metal4 VDD!, VDDARRAY! and VSS! pins only in the band along the
# pin edge, from the bottom of the macro up to two pitches past the lowest VDDARRAY! shape.
# The rest of each macro keeps Metal5 for signals. A mirrored macro gets the mirrored stripes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width 1.8
set pitch 9.0
set offset 1.0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend kinds [list [$master getName] [$inst getOrient]]
    }
}
foreach kind [lsort -unique $kinds] {
    lassign $kind name orient
    set master [[ord::get_db] findMaster $name]
    set height [expr {[$master getHeight] / double($dbu)}]
    set array_bottom $height
    foreach mpin [[$master findMTerm VDDARRAY!] getMPins] {
        foreach shape [$mpin getGeometry] {
            set array_bottom [expr {min($array_bottom, [$shape yMin] / double($dbu))}]
        }
    }
    set count [expr {int(ceil(($array_bottom - $offset) / $pitch)) + 2}]
    set grid sram_${name}_$orient
    if {$orient eq "R0"} {
        define_pdn_grid -macro -name $grid -cells $name -orient $orient -grid_over_boundary -voltage_domains CORE
        add_pdn_stripe -grid $grid -layer Metal5 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
            -offset $offset -number_of_straps $count -starts_with POWER
    } elseif {$orient eq "MX"} {
        set mirrored [expr {$height - $offset - $pitch / 2 - ($count - 1) * $pitch - $width}]
        define_pdn_grid -macro -name $grid -cells $name -orient $orient -grid_over_boundary -voltage_domains CORE
        add_pdn_stripe -grid $grid -layer Metal5 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
            -offset $mirrored -number_of_straps $count -starts_with GROUND
    } else {
        utl::error FLW 930 "no SRAM grid for orientation $orient of $name"
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
