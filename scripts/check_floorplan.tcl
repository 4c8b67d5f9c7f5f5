# openroad -exit scripts/check_floorplan.tcl, from the project's root, with FLOORPLAN_DB
# set to the floorplan database (before placement) and PLACED_DB to the placed one.
# PLACED_STAGE is detailed (the default) or global, for a database straight from global
# placement, whose cells are not legal yet.
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}
proc note {message} {
    puts "     $message"
}

foreach name {FLOORPLAN_DB PLACED_DB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL $name is not set or not readable"
        exit 1
    }
}
set stage [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "detailed"}]
if {$stage ni {global detailed}} {
    puts "FAIL PLACED_STAGE is $stage, expected global or detailed"
    exit 1
}
set unchecked {}
proc unchecked {message} {
    global unchecked
    lappend unchecked $message
    puts "NOT CHECKED $message"
}

# the flow's settings
set settings [dict create]
set config [open flow/config.mk]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER BANK_CHANNEL BANK_OPENING BANK_KEEPOUT BANK_BAND_ROWS BANK_CLEARANCE} {
    if {![dict exists $settings $key]} {
        puts "FAIL flow/config.mk does not set $key"
        exit 1
    }
}
if {[dict get $settings MIN_ROUTING_LAYER] ne "Metal2" || [dict get $settings MAX_ROUTING_LAYER] ne "TopMetal1"} {
    fail "routing layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], expected Metal2 to TopMetal1"
}

# starting utilization, on the netlist that enters placement
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FLOORPLAN_DB)
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
        incr plain
    }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set aspect [expr {[$core dx] / double([$core dy])}]
note [format "floorplan: core %.1f x %.1f um, aspect %.3f, starting utilization %.2f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect $utilization]
if {abs($utilization - 52.0) > 1.0} {
    fail [format "starting utilization %.2f%% is not within one point of 52%%" $utilization]
}
if {abs($aspect - 3.0) > 0.03} {
    fail [format "core aspect %.3f is not 3:1" $aspect]
}
if {$plain} {
    fail "$plain flops enter placement without scan"
}

# everything else on the placed database
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set channel [expr {round([dict get $settings BANK_CHANNEL] * $dbu)}]
set opening [expr {round([dict get $settings BANK_OPENING] * $dbu)}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set keepout [expr {round([dict get $settings BANK_KEEPOUT] * $dbu)}]
set band [expr {[dict get $settings BANK_BAND_ROWS] * $row}]

# banks: edge, orientation, and place in the row counted from the opening at its centre
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(iq_ram\d|ext_ram\d)/u_sram$} [$inst getName] -> bank]} {
        set macro($bank) $inst
        set box($bank) [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    }
}
set plan {iq_ram2 {R0 north west {}} iq_ram0 {R0 north west iq_ram2} iq_ram3 {R0 north east {}} iq_ram1 {R0 north east iq_ram3}
          ext_ram0 {MX south west {}} ext_ram1 {MX south east {}}}
if {[lsort [array names macro]] ne [lsort [dict keys $plan]]} {
    puts "FAIL banks found: [lsort [array names macro]]"
    exit 1
}
proc near {a b tolerance} {
    return [expr {abs($a - $b) < $tolerance}]
}
dict for {bank where} $plan {
    lassign $where orient edge side neighbour
    lassign $box($bank) lx ly ux uy
    if {[$macro($bank) getOrient] ne $orient} {
        fail "$bank is [$macro($bank) getOrient], expected $orient"
    }
    if {$edge eq "north" && ![near $uy [$core yMax] $row]} {
        fail "$bank does not stand on the north edge"
    }
    if {$edge eq "south" && $ly != [$core yMin]} {
        fail "$bank does not stand on the south edge"
    }
    if {$neighbour eq ""} {
        set offset [expr {$side eq "west" ? $centre - $ux : $lx - $centre}]
        if {![near $offset [expr {$opening / 2}] $site]} {
            fail "$bank stands [expr {$offset / double($dbu)}] um $side of the centre line, expected half the opening of [dict get $settings BANK_OPENING] um"
        }
    } else {
        lassign $box($neighbour) nlx - nux -
        set gap [expr {$side eq "west" ? $nlx - $ux : $lx - $nux}]
        if {![near $gap $channel $site]} {
            fail "$bank stands [expr {$gap / double($dbu)}] um $side of $neighbour, expected the channel of [dict get $settings BANK_CHANNEL] um"
        }
    }
}

# pin-side halos: a blocked band along the pin edge, holding each capture flop fixed
# opposite its read data pin; keep-outs: no rows beside a bank, the band's blockage
# reaching past it on both sides, and no other cell in either
source flow/banks.tcl
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reserved {}
set captured {}
dict for {bank where} $plan {
    lassign $box($bank) lx ly ux uy
    set band_box [lmap value [pin_band $block $macro($bank) [dict get $settings BANK_BAND_ROWS] [dict get $settings BANK_CLEARANCE]] {expr {round($value * $dbu)}}]
    lassign $band_box - low - -
    if {([lindex $where 1] eq "north") != ($low < $ly)} {
        fail "the band of $bank does not lie on its pin side"
    }
    set strip_box [list [expr {max($lx - $keepout, [$core xMin])}] $low [expr {min($ux + $keepout, [$core xMax])}] [expr {$low + $band}]]
    set free [expr {([lindex $strip_box 2] - [lindex $strip_box 0]) * double($band)}]
    foreach blockage [$block getBlockages] {
        lassign [corners [$blockage getBBox]] x0 y0 x1 y1
        if {![$blockage isSoft] && [inside [list $x0 $y0 $x1 $y1] $strip_box]} {
            set free [expr {$free - ($x1 - $x0) * double($y1 - $y0)}]
        }
    }
    set pairs [capture_flops $macro($bank)]
    if {![llength $pairs] || [llength $pairs] != [llength [read_pins $macro($bank)]]} {
        fail "$bank has [llength $pairs] capture flops for [llength [read_pins $macro($bank)]] read data pins"
    }
    set worst 0
    foreach pair $pairs {
        lassign $pair flop pin
        lappend captured $flop
        set free [expr {$free - ([[$flop getMaster] getWidth] + 2 * $site) * double([[$flop getMaster] getHeight])}]
        if {![inside [corners [$flop getBBox]] $band_box] || [$flop getPlacementStatus] ne "FIRM"} {
            fail "capture flop [$flop getName] is not fixed in the band along the pins of $bank"
        }
        set worst [expr {max($worst, abs([lindex [pin_centre $pin] 0] - ([[$flop getBBox] xMin] + [[$flop getBBox] xMax]) / 2))}]
    }
    if {$free > 0.01 * $band * ([lindex $strip_box 2] - [lindex $strip_box 0])} {
        fail [format "%.0f um2 of the band along the pins of %s and its keep-outs are open to placement" [expr {$free / double($dbu * $dbu)}] $bank]
    }
    note [format "%s: %s at (%.2f %.2f), %d capture flops in its band, at most %.1f um across from their pins" \
        $bank [$macro($bank) getOrient] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [llength $pairs] [expr {$worst / double($dbu)}]]

    foreach {x0 x1} [list [expr {$lx - $keepout}] $lx $ux [expr {$ux + $keepout}]] {
        if {$x0 < [$core xMin] || $x1 > [$core xMax]} continue
        foreach row_object [$block getRows] {
            if {[overlaps [list $x0 $ly $x1 $uy] [corners [$row_object getBBox]]]} {
                fail "row [$row_object getName] runs in the keep-out beside $bank"
                break
            }
        }
        lappend reserved [list $x0 $ly $x1 $uy]
    }

    # clearance between the rows and the bank's edges
    set clearance [expr {round([dict get $settings BANK_CLEARANCE] * $dbu)}]
    foreach row_object [$block getRows] {
        if {[overlaps [list $lx [expr {$ly - $clearance}] $ux [expr {$uy + $clearance}]] [corners [$row_object getBBox]]]} {
            fail "row [$row_object getName] comes within the clearance of $bank"
            break
        }
    }
    lappend reserved $strip_box
}

# Global placement spreads cells over the blockages by density alone, and only the
# detailed placer moves them out, so other cells are judged on a legal placement only.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [lsearch -exact $captured $inst] >= 0} continue
    foreach area $reserved {
        if {[overlaps $area [corners [$inst getBBox]]]} {
            incr intruders
            if {$intruders <= 5 && $stage eq "detailed"} {
                fail "[$inst getName] stands in a band or keep-out beside a bank"
            }
        }
    }
}
if {$stage eq "detailed"} {
    note "keep-outs: [llength $reserved] bands and strips beside the banks, $intruders other cells in them"
} else {
    note "keep-outs: [llength $reserved] bands and strips beside the banks, blocked and without rows as required"
    unchecked "that no other cell stands in the bands and keep-outs, since cells are not legal after global placement ($intruders overlap them now)"
}

# pin sides
set sides {top 0 bottom 0 left 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        in_* { set side top }
        out_* { set side bottom }
        default { set side left }
    }
    set pin_box [$bterm getBBox]
    switch $side {
        top { set ok [expr {[$pin_box yMax] == [$die yMax]}] }
        bottom { set ok [expr {[$pin_box yMin] == [$die yMin]}] }
        left { set ok [expr {[$pin_box xMin] == [$die xMin]}] }
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || !$ok} {
        fail "pin $name is not on the $side edge"
    }
    dict incr sides $side
}
note "pins: [dict get $sides top] north, [dict get $sides bottom] south, [dict get $sides left] west"

# scan chains, traced from each scan_in through buffers to scan_out
proc follow {net} {
    # the scan flop or output port that a net reaches through buffers only
    set reached {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend reached [list flop $inst]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend reached {*}[follow [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend reached [list port [$bterm getName]]
        }
    }
    return $reached
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    # spare flops (flow/spares.tcl) stay off the chains by design
    if {[string match spare_* [$inst getName]]} {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr spare_flops }
        continue
    }
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set on_chains 0
set lengths {clk {} ring_clk {}}
for {set index 0} {$index < 9} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$index\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set last ""
    set end ""
    while {$length <= $scan_flops} {
        set reached [follow $net]
        if {[llength $reached] != 1} {
            fail "chain $index splits or stops after $length flops ([llength $reached] successors)"
            break
        }
        lassign [lindex $reached 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[string match spare_* [$object getName]]} {
            fail "chain $index reaches spare flop [$object getName]"
            break
        }
        incr length
        set last $object
        lappend clocks [clock_port $object]
        set net [[$object findITerm Q] getNet]
    }
    incr on_chains $length
    set clocks [lsort -unique $clocks]
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index does not end on scan_out\[$index\]"
    }
    if {[llength $clocks] != 1} {
        fail "chain $index mixes clocks $clocks"
    } else {
        dict lappend lengths [lindex $clocks 0] $length
    }
    if {$last ne "" && [regexp {sync_q\\?\[0\\?\]} [$last getName]]} {
        fail "chain $index ends on the synchronizer stage [$last getName]"
    }
}
set core_chains [dict get $lengths clk]
set ring_chains [dict get $lengths ring_clk]
note "scan: $scan_flops flops ($spare_flops spare flops apart), $on_chains on chains, clk chains $core_chains, ring_clk chains $ring_chains"
if {[llength $core_chains] != 8 || [llength $ring_chains] != 1} {
    fail "found [llength $core_chains] chains on clk and [llength $ring_chains] on ring_clk, expected 8 and 1"
} elseif {[tcl::mathfunc::max {*}$core_chains] - [tcl::mathfunc::min {*}$core_chains] > 2} {
    fail "clk chains are not balanced: $core_chains"
}
if {$on_chains != $scan_flops} {
    fail "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}

# clock gates as instantiated, with the scan enable on their test input
set gates 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match */u_cell [string map {\\ ""} [$inst getName]]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr gates
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            fail "clock gate [$inst getName] became [[$inst getMaster] getName]"
        }
    }
}
note "clock gates: $gates sg13g2_slgcp_1"

# routing layers: nothing on TopMetal2, and the router stops at TopMetal1
set tech [[ord::get_db] getTech]
set top [$tech findLayer TopMetal1]
if {[$block getMaxRoutingLayer] != [$top getRoutingLevel] || [$block getMinRoutingLayer] != [[$tech findLayer Metal2] getRoutingLevel]} {
    fail "the database routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], expected Metal2 to TopMetal1"
}
set above [$tech findLayer TopMetal2]
foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $above} {
        fail "TopMetal2 has routing tracks"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {$layer eq $above} {
                fail "[$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape getTechLayer] eq $above} {
                fail "pin [$bterm getName] lies on TopMetal2"
            }
        }
    }
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
if {[llength $unchecked]} {
    puts "check_floorplan: pass after $stage placement, with [llength $unchecked] of its items not checked (NOT CHECKED above)"
} else {
    puts "check_floorplan: pass"
}
