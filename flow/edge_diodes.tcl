# Antenna diodes at the edges of the banks and of the block.
# OpenROAD's check_antennas reads a bank from its abstract, without the metal and the gates inside
# it, so a net across a bank's edge can break the kit's cumulative antenna ratio in the GDS while
# check_antennas passes. A bank's own wire on an input takes up to 41% of the limit of 200, and a
# driver or diode protects only the metal that joins it: a bank's output driver only from the layer
# of the bank's pin, and the chip's driver of a block input only from the layer of the block's pin.
# Each signal input of a bank, each cell input that a bank's output drives and each cell input that
# an input port of the block drives therefore gets an sg13g2_antennanp beside it on its net: the
# diode's diffusion, on Metal1, protects every layer of the wires that join it.
# place_edge_diodes is repeatable: a pin that already has a diode of its net within the reach keeps
# it, so the ECO calls it again for the nets that its buffers have split. Only the new diodes are
# legalized; every other cell stays where it is. Returns the number of diodes added.
# Needs pin_centre from flow/banks.tcl.

# How far a diode may stand from its pin, in um, from pin centre to pin centre along x and y. The
# pins of a bank's data bits lie 0.51 um apart, four to a bit, so their diodes spread over the band
# along the pin edge. A wire of 40 um on Metal2 (0.2 um wide) adds 40 to the ratio of a bank input
# (0.2 um2 of gate), which with the bank's own wire leaves the pin under 130 of 200 even where all of
# it joins the pin before the diode does. scripts/antenna_gds.py judges the result on the GDS.
set ::edge_diode_reach 40.0

proc ::edge_diode_sinks {net pins} {
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set master [[$sink getInst] getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
        lappend pins $sink
    }
    return $pins
}

proc ::edge_diode_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            } elseif {[$iterm isOutputSignal]} {
                set pins [edge_diode_sinks $net $pins]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
        set pins [edge_diode_sinks $net $pins]
    }
    return $pins
}

proc ::edge_diode_distance {iterm inst} {
    lassign [pin_centre $iterm] x0 y0
    lassign [pin_centre [$inst findITerm A]] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc ::place_edge_diodes {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} { utl::error FLW 990 "sg13g2_antennanp is not in the libraries" }
    set width [$master getWidth]
    set height [$master getHeight]
    set limit [expr {round($reach * $dbu)}]

    # diodes already on each net
    set diodes [dict create]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        incr count
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} { dict lappend diodes [$net getName] $inst }
    }

    set added {}
    set targets [dict create]
    set serial 0
    set pins [edge_diode_pins $block]
    foreach iterm $pins {
        set net [$iterm getNet]
        set near 0
        if {[dict exists $diodes [$net getName]]} {
            foreach diode [dict get $diodes [$net getName]] {
                if {[edge_diode_distance $iterm $diode] <= $limit} { set near 1; break }
            }
        }
        if {$near} continue
        while {[$block findInst "edge_diode_$serial"] ne "NULL"} { incr serial }
        set diode [odb::dbInst_create $block $master "edge_diode_$serial"]
        [$diode findITerm A] connect $net
        lassign [pin_centre $iterm] x y
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            # just outside the bank's pin edge
            if {$y < ([$box yMin] + [$box yMax]) / 2} {
                set y [expr {[$box yMin] - $height}]
            } else {
                set y [$box yMax]
            }
        } else {
            set y [$box yMin]
        }
        $diode setLocation [expr {$x - $width / 2}] $y
        $diode setPlacementStatus PLACED
        dict lappend diodes [$net getName] $diode
        dict set targets [$diode getName] $iterm
        lappend added $diode
    }
    if {[llength $added] == 0} {
        utl::info FLW 991 "[llength $pins] bank pins and cell inputs on bank outputs and input ports, each with a diode within $reach um; $count diodes"
        return 0
    }

    # legalize the new diodes alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement [expr {round(4 * $reach)}]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    set violations [check_placement -verbose]
    if {$violations > 0} { utl::error FLW 992 "$violations placement violations after the edge diodes" }

    set far 0
    set worst 0
    set close 0
    foreach diode $added {
        set distance [edge_diode_distance [dict get $targets [$diode getName]] $diode]
        set worst [expr {max($worst, $distance)}]
        if {$distance <= 10 * $dbu} { incr close }
        if {$distance > $limit} {
            incr far
            set iterm [dict get $targets [$diode getName]]
            utl::warn FLW 993 "[$diode getName] stands [expr {$distance / double($dbu)}] um from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    utl::info FLW 994 "[llength $added] diodes added beside [llength $pins] bank pins and cell inputs on bank outputs and input ports, $close within 10 um of their pins, farthest [expr {$worst / double($dbu)}] um, $far beyond $reach um"
    if {$far > 0} { utl::error FLW 995 "$far edge diodes stand beyond $reach um from their pins" }
    return [llength $added]
}
