# Shapes on a layer are merged before their area is taken, because wire ends, via pads and
# patches overlap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_box {layer xlo ylo xhi yhi} {
    upvar shapes shapes
    set box [odb::newSetFromRect $xlo $ylo $xhi $yhi]
    if {[dict exists $shapes $layer]} {
        set box [odb::orSet [dict get $shapes $layer] $box]
    }
    dict set shapes $layer $box
}

set out [open $::env(VIEWS_WORK)/skara_ttcm.port_metal w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "FAIL port [$bterm getName] has no routed wire"
        exit 1
    }
    set shapes [dict create]

    # pin shapes
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }

    # segments and vias
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                add_box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                add_box [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
            }
        }
    }

    # The path iterator leaves out the router's patches, and the decoder gives a patch's layer and
    # point but not its offsets, so these are read from the wire's own entries: a patch is opcode 14
    # (under mask 31) followed by three operands, in the decoder's order.
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set offsets [lassign $offsets offset]
            lassign $offset xlo ylo xhi yhi
            add_box $layer [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]
        }
    }
    if {[llength $offsets]} {
        puts "FAIL port [$bterm getName]: [llength $offsets] patches left over"
        exit 1
    }

    # area in um2, bottom layer first
    foreach layer [[ord::get_db_tech] getLayers] {
        if {![dict exists $shapes $layer]} continue
        set area 0
        foreach rect [odb::getRectangles [dict get $shapes $layer]] {
            set area [expr {$area + [$rect area]}]
        }
        puts $out [format "%s %s %s %.4f" [$bterm getName] [$layer getType] [$layer getName] [expr {double($area) / $dbu / $dbu}]]
    }
}
close $out
