# Metal-only ECO on a copy of a final database (specification, Metal-only ECO).
# ECO_BASE, ECO_CHANGES, ECO_SPARES, ECO_RESULT and PROJECT_FLOW come from flow/eco_metal.mk.
proc fail {message} {
    puts "ERROR $message"
    exit 1
}
foreach name {ECO_BASE ECO_CHANGES ECO_SPARES ECO_RESULT PROJECT_FLOW} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {ECO_BASE ECO_CHANGES ECO_SPARES} {
    if {![file readable $::env($name)]} { fail "$::env($name) cannot be read" }
}

set_thread_count 8
# the slow corner's Liberty gives the units that the layer RC settings need
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty ${stdcell}_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ECO_BASE)
source $::env(PROJECT_FLOW)/layer_rc.tcl
source $::env(PROJECT_FLOW)/routing_layers.tcl
source $::env(PROJECT_FLOW)/route_layers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# base placement, and every instance locked
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}

# spare cells by kind, from the list that the floorplan wrote
set spares [dict create]
set stream [open $::env(ECO_SPARES)]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name master x y orient group kind
    dict lappend spares $kind $name
}
close $stream
if {![dict size $spares]} { fail "$::env(ECO_SPARES) lists no spare cells" }

set used {}
set touched [dict create]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A spare cell is free while no input has left its tie net and no output drives a net.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { return 0 }
        if {![regexp {^spare_g[0-9]+_low[0-9]+$} [$net getName]]} { return 0 }
    }
    return 1
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# change list commands

# the nearest free spare cell of a kind to an instance, taken for the change
proc spare_cell {kind near reference} {
    if {$near ne "near"} { fail "spare_cell $kind: expected 'near INSTANCE'" }
    if {![dict exists $::spares $kind]} { fail "no spare cells of kind $kind" }
    set target [find_inst $reference]
    set best ""
    foreach name [dict get $::spares $kind] {
        if {$name in $::used} continue
        set inst [find_inst $name]
        if {![spare_free $inst]} continue
        set gap [distance $inst $target]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} { fail "no free spare cell of kind $kind" }
    lappend ::used [$best getName]
    $best setDoNotTouch 0
    utl::info FLW 970 [format "%s: %s, %.1f um from %s" $kind [$best getName] [expr {$best_gap / double($::dbu)}] $reference]
    return [$best getName]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { fail "net $name exists already" }
    touch $net
    return $name
}

proc pin_net {inst pin} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "$inst/$pin is on no net" }
    return [[$iterm getNet] getName]
}

# the cell that drives a port, through nothing
proc port_driver {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "port $port is on no net" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    fail "port $port has no driver"
}

# input pins on a net, as {instance pin} pairs
proc net_loads {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    return $loads
}

# Connect a pin, taking it off its tie net or old net first. Only a spare cell taken for the
# change, or a functional input moved by rewire, may be connected.
proc connect {inst pin name} {
    if {$inst ni $::used} { fail "connect: $inst is not a spare cell taken for the change" }
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { fail "$inst has no pin $pin" }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net
}

proc rewire {inst pin name} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} { fail "rewire: $inst/$pin is not an input" }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# The net of the same tree as a reference pin's (clock leaf or reset buffer) that is nearest to a
# spare cell and still drives fewer than eight pins, the library's fanout limit. Sibling nets
# are found by going up through the buffers of the tree and down again to its last level, so a
# clock gate's leaf or an inner net of the tree is never taken.
proc tree_net {reference pin spare} {
    set iterm [[find_inst $reference] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "$reference/$pin is on no net" }
    set net [$iterm getNet]
    set target [find_inst $spare]
    for {set level 1} {$level <= 3} {incr level} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} break
        set net [[lindex [lmap t [$driver getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}] 0] getNet]
        set level_nets [list $net]
        for {set down 0} {$down < $level} {incr down} {
            set next {}
            foreach parent $level_nets {
                foreach load [$parent getITerms] {
                    if {![$load isInputSignal] || ![string match {sg13g2_buf_*} [[[$load getInst] getMaster] getName]]} continue
                    foreach out [[$load getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
            set level_nets $next
        }
        set best ""
        foreach candidate $level_nets {
            set inner 0
            foreach term [$candidate getITerms] {
                if {[$term isInputSignal] && [string match {sg13g2_buf_*} [[[$term getInst] getMaster] getName]]} { set inner 1 }
            }
            if {$inner} continue
            set sinks [llength [lmap t [$candidate getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}]]
            if {$sinks >= 8} continue
            foreach term [$candidate getITerms] {
                if {![$term isOutputSignal]} continue
                set gap [distance [$term getInst] $target]
                if {$best eq "" || $gap < $best_gap} {
                    set best $candidate
                    set best_gap $gap
                }
            }
        }
        if {$best ne ""} {
            utl::info FLW 971 [format "%s/%s joins %s, driver %.1f um away" $spare $pin [$best getName] [expr {$best_gap / double($::dbu)}]]
            return [$best getName]
        }
    }
    fail "no net beside $reference/$pin drives fewer than eight pins"
}

# change
global_route -start_incremental
source $::env(ECO_CHANGES)
if {![llength $used]} { fail "the change list takes no spare cell" }
foreach net [dict values $touched] {
    if {[regexp {^spare_g[0-9]+_low[1-9]$} [$net getName]]} { $net setDoNotTouch 1 }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 972 "[llength $used] spare cells used, [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental

# route, with no new cell for antennas
# Antennas are mended by jumpers to a higher layer, since a diode would be a new cell.
set route_args [list -output_drc $::env(ECO_RESULT).drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
}
set antennas [check_antennas]
global_connect

# every instance as in the base
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $before $name] ne $now} {
        lappend changed "$name now $now"
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { lappend changed "$name removed" }
}
if {[llength $changed]} { fail "[llength $changed] instances differ from the base, first [lindex $changed 0]" }
if {$antennas > 0} { fail "$antennas nets break the antenna rules, and a metal-only change cannot add a diode" }
utl::info FLW 973 "[dict size $before] instances as in the base, no antenna violation"

set stream [open $::env(ECO_RESULT).used w]
puts $stream [join $used \n]
close $stream
write_db $::env(ECO_RESULT)
