# ABC buffers and dead logic go first, so that the outline is sized on the netlist that enters placement.
remove_buffers
eliminate_dead_logic

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
set extra_ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^sg13g2_(df.*)$} $name -> stem]} {
        set twin [$db findMaster sg13g2_s$stem]
        if {$twin eq "NULL"} {
            utl::error FLW 901 "no scan twin for $name ([$inst getName])"
        }
        set master $twin
        incr flops
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    # the tie fanout repair after initialize_floorplan gives each load its own tie cell
    if {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {$loads > 1} {
            set area [expr {$area * $loads}]
            incr extra_ties [expr {$loads - 1}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# The outline was fixed at the RTL freeze (3719c0f), where a 3:1 core at 52% starting
# utilization of that netlist gave 2,556.00 x 854.28 um. Later netlists keep it, so the
# utilization below follows their area.
set core_width 2556.00
set core_height 854.28

# The margins keep the core origin on the 0.48 um and 0.42 um track grids.
set margin_x 7.68
set margin_y 7.56
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

utl::info FLW 900 [format "outline: cells %.0f um2 (%d flops as scan, %d tie copies), macros %.0f um2, core %.1f x %.1f um, utilization %.2f%%" \
    $cell_area $flops $extra_ties $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
