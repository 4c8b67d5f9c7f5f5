# openroad -no_splash -exit scripts/final_checks.tcl, with FINAL_DB, FINAL_SPEF_SLOW and FINAL_SPEF_FAST set.
# Each corner is timed in a session of its own (FINAL_CORNER), since latencies mix when corners share one.
set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set passed 0
set failed 0

proc item {status name figure {reason ""}} {
    if {$status eq "PASS"} { incr ::passed } else { incr ::failed }
    puts [string trimright "$status $name $figure $reason"]
}
proc note {message} {
    puts "     $message"
}
proc finish {} {
    puts "final_checks: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}
proc um2 {value dbu} {
    return [expr {$value / double($dbu) / double($dbu)}]
}

# clock arrival spread of clk, one corner
proc core_skew {corner} {
    set name core_skew_$corner
    set variable FINAL_SPEF_[string toupper $corner]
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        item FAIL $name - "no SPEF given for the $corner corner ($variable)"
        return
    }
    set spef $::env($variable)
    if {![file readable $spef] || [file size $spef] == 0} {
        item FAIL $name - "$spef is missing or empty"
        return
    }

    # SPEF header
    # The sign-off extraction writes '|' as the divider, because flat names hold '/'.
    # The reader must use the file's own divider or every net with a slash goes unannotated.
    set stream [open $spef]
    set divider ""
    set design ""
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
        regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> design
    }
    close $stream
    if {$divider eq ""} {
        item FAIL $name - "$spef has no *DIVIDER line"
        return
    }
    set escaped [expr {![catch {exec grep -q -F {\/} $spef}]}]

    set views {slow {stdcell_slow_1p08V_125C slow_1p08V_125C} fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
    lassign [dict get $views $corner] stdcell_view sram_view
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_$stdcell_view.lib
    foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_view.lib
    }
    read_db $::env(FINAL_DB)
    set block [ord::get_db_block]
    if {$design ne [$block getName]} {
        item FAIL $name - "$spef is of design '$design', the database of [$block getName]"
        return
    }

    # The sign-off export makes the tree builder's escaped slashes plain, and its SPEF names
    # cells and nets that way. The same is done here, or the gated clock branches go unannotated.
    if {!$escaped} {
        foreach object [concat [$block getInsts] [$block getNets]] {
            if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
        }
    }
    set ::clock_tree_built 1
    read_sdc $::project/constraints/func.sdc
    set_propagated_clock [all_clocks]

    # parasitics
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /

    # A driver whose net has no load (clkload outputs, for one) has no entry in the SPEF and is left out.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {[llength [regexp -all -inline {Found \d+ (?:partially )?unannotated drivers} $annotation]] != 2} {
        item FAIL $name - "report_parasitic_annotation gave no counts"
        return
    }
    set listed 0
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> driver]} continue
        incr listed
        set term [$block findITerm $driver]
        if {$term eq "NULL"} { set term [$block findBTerm $driver] }
        if {$term eq "NULL"} {
            lappend missing $driver
            continue
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend missing $driver }
    }
    if {[llength $missing]} {
        item FAIL $name - "$spef gives no full parasitics for [llength $missing] drivers with loads ([join [lrange $missing 0 2] {, }])"
        return
    }
    set unloaded [expr {$listed - [llength $missing]}]

    # registers of clk and the bank clocks
    set pins [all_registers -clock clk -clock_pins]
    if {![llength $pins]} {
        item FAIL $name - "clk reaches no register"
        return
    }
    set banks [get_pins -hierarchical */u_sram/?_CLK]
    if {[llength $banks] != 8} {
        item FAIL $name - "found [llength $banks] bank clock pins, expected 8"
        return
    }
    set seen {}
    foreach pin $pins { dict set seen [get_full_name $pin] 1 }
    foreach pin $banks {
        if {![dict exists $seen [get_full_name $pin]]} { lappend pins $pin }
    }

    sta::find_timing_cmd 1
    set arrivals {}
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || [$path arrival] <= 0} {
            item FAIL $name - "clk has no propagated arrival at [get_full_name $pin]"
            return
        }
        lappend arrivals [list [expr {[$path arrival] * 1e9}] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    set figure [format "%.3fns" $skew]
    if {$skew <= 0.6} {
        item PASS $name $figure
    } else {
        item FAIL $name $figure "over the specification's 0.600 ns"
    }
    note [format "%s: %d clock pins of clk, 8 of them on the banks, arrival min %.3f mean %.3f max %.3f ns" \
        $corner [llength $arrivals] $earliest $mean $latest]
    note "[file tail $spef]: every loaded net annotated, $unloaded drivers without loads left out"
    note [format "worst pair: %s at %.3f ns, %s at %.3f ns" $earliest_pin $earliest $latest_pin $latest]
}

# one corner in this session
if {[info exists ::env(FINAL_CORNER)]} {
    set corner $::env(FINAL_CORNER)
    if {[catch {
        if {$corner ni {slow fast}} { error "FINAL_CORNER is $corner, expected slow or fast" }
        if {![info exists ::env(FINAL_DB)] || ![file readable $::env(FINAL_DB)]} { error "FINAL_DB is not set or not readable" }
        core_skew $corner
    } message]} {
        item FAIL core_skew_$corner - "error: $message"
    }
    finish
}

if {[catch {
    if {![info exists ::env(FINAL_DB)] || ![file readable $::env(FINAL_DB)]} {
        error "FINAL_DB is not set or not readable"
    }

    # both corners at once, two threads each
    set sessions {}
    foreach corner {slow fast} {
        set ::env(FINAL_CORNER) $corner
        dict set sessions $corner [open |[list openroad -no_splash -threads 2 -exit $script 2>@1] r]
    }
    unset ::env(FINAL_CORNER)

    read_db $::env(FINAL_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # instances by kind
    # Decap cells are CORE SPACER in the kit's LEF, so they count as filler here. Spare cells
    # (flow/spares.tcl) are a kind of their own, left out of the count but not of the cell area.
    set cell_area 0.0
    set macro_area 0.0
    set spare_area 0.0
    set kinds [dict create logic 0 buffer 0 inverter 0 delay 0 clock 0 antenna 0 filler 0 tap 0 macro 0 spare 0]
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        set size [expr {[$master getWidth] * double([$master getHeight])}]
        if {[$master isBlock]} {
            dict incr kinds macro
            set macro_area [expr {$macro_area + $size}]
            continue
        }
        if {[$master isFiller]} {
            dict incr kinds filler
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr kinds tap
            continue
        }
        if {![$inst isPlaced]} { incr unplaced }
        set cell_area [expr {$cell_area + $size}]
        if {[string match spare_* [$inst getName]]} {
            dict incr kinds spare
            set spare_area [expr {$spare_area + $size}]
        } elseif {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
            dict incr kinds clock
        } elseif {[string match sg13g2_buf_* $cell]} {
            dict incr kinds buffer
        } elseif {[string match sg13g2_inv_* $cell]} {
            dict incr kinds inverter
        } elseif {[string match sg13g2_dly* $cell]} {
            dict incr kinds delay
        } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
            dict incr kinds antenna
        } else {
            dict incr kinds logic
        }
    }
    set geometry {}

    # utilization
    set core_area [expr {[$core dx] * double([$core dy])}]
    if {$core_area <= 0 || $cell_area <= 0 || $macro_area >= $core_area} {
        lappend geometry [list FAIL utilization - [format "core %.0f um2, cells %.0f um2, banks %.0f um2 cannot give a utilization" \
            [um2 $core_area $dbu] [um2 $cell_area $dbu] [um2 $macro_area $dbu]]]
    } else {
        set bare [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
        set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        lappend geometry [list PASS utilization [format "%.2f%%" $bare]]
        lappend geometry [list NOTE [format "%.2f%% of the core less the banks, %.2f%% of the core with the banks" $bare $whole]]
        lappend geometry [list NOTE [format "cells %.0f um2, banks %.0f um2, core %.0f um2" \
            [um2 $cell_area $dbu] [um2 $macro_area $dbu] [um2 $core_area $dbu]]]
        lappend geometry [list NOTE [format "spare cells %.0f um2 of the cell area, %.2f points of the utilization" \
            [um2 $spare_area $dbu] [expr {100.0 * $spare_area / ($core_area - $macro_area)}]]]
    }

    # pin sides
    set sides [dict create north 0 south 0 west 0]
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin [$bterm getName]
        switch -glob -- $pin {
            in_* { set side north }
            out_* { set side south }
            default { set side west }
        }
        set box [$bterm getBBox]
        switch $side {
            north { set edge [expr {[$box yMax] == [$die yMax]}] }
            south { set edge [expr {[$box yMin] == [$die yMin]}] }
            west { set edge [expr {[$box xMin] == [$die xMin]}] }
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || !$edge} {
            lappend wrong "$pin (not on the $side edge)"
        }
        dict incr sides $side
    }
    set figure [join [lmap {side count} $sides {format "%d %s" $count $side}] ", "]
    if {[tcl::mathop::+ {*}[dict values $sides]] == 0} {
        lappend geometry [list FAIL pin_sides - "the database has no signal ports"]
    } elseif {[llength $wrong]} {
        lappend geometry [list FAIL pin_sides [llength $wrong] "ports off their edge: [join [lrange $wrong 0 4] {, }]"]
    } else {
        lappend geometry [list PASS pin_sides [tcl::mathop::+ {*}[dict values $sides]]]
    }
    lappend geometry [list NOTE "signal ports: $figure"]

    # cell count, against the planned size (specification, Size) with 5% allowed above it
    set planned 47400
    set cells [expr {[tcl::mathop::+ {*}[dict values $kinds]] - [dict get $kinds filler] - [dict get $kinds tap] \
        - [dict get $kinds macro] - [dict get $kinds spare]}]
    set ratio [expr {$cells / double($planned)}]
    if {$cells == 0} {
        lappend geometry [list FAIL cell_count 0 "the database has no standard cells"]
    } elseif {$ratio <= 1.05} {
        lappend geometry [list PASS cell_count $cells]
        lappend geometry [list NOTE [format "%.2f times the planned %d placed cells" $ratio $planned]]
    } else {
        lappend geometry [list FAIL cell_count $cells [format "%.2f times the planned %d placed cells, more than 5%% over" $ratio $planned]]
    }
    lappend geometry [list NOTE [format "counted: every instance but filler and decap (%d), taps (%d), banks (%d) and spare cells (%d)" \
        [dict get $kinds filler] [dict get $kinds tap] [dict get $kinds macro] [dict get $kinds spare]]]
    lappend geometry [list NOTE [format "spare cells: %d, %.0f um2, %.2f%% of the placed standard-cell area" \
        [dict get $kinds spare] [um2 $spare_area $dbu] [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]]]
    lappend geometry [list NOTE [format "logic %d, buffers %d, inverters %d, delay %d, clock tree %d, antenna %d" \
        [dict get $kinds logic] [dict get $kinds buffer] [dict get $kinds inverter] [dict get $kinds delay] \
        [dict get $kinds clock] [dict get $kinds antenna]]]
    lappend geometry [list NOTE [format "without buffers, inverters, delay and clock tree cells: %d" \
        [expr {[dict get $kinds logic] + [dict get $kinds antenna]}]]]
    if {$unplaced} {
        lappend geometry [list NOTE "$unplaced of them are not placed"]
    }

    # collect the corners
    dict for {corner session} $sessions {
        set output [read $session]
        set crashed [catch {close $session}]
        set verdict ""
        set details {}
        foreach line [split $output \n] {
            if {[regexp "^(PASS|FAIL) core_skew_$corner " $line -> verdict]} {
                set result $line
            } elseif {[string match "     *" $line]} {
                lappend details $line
            }
        }
        if {$verdict eq ""} {
            set tail [join [lrange [split [string trim $output] \n] end-2 end] " / "]
            item FAIL core_skew_$corner - "the $corner session ended without a result: $tail"
        } elseif {$verdict eq "PASS" && $crashed} {
            item FAIL core_skew_$corner - "the $corner session exited with an error after its result"
        } else {
            if {$verdict eq "PASS"} { incr passed } else { incr failed }
            puts $result
        }
        foreach line $details { puts $line }
    }

    foreach entry $geometry {
        lassign $entry status name figure reason
        if {$status eq "NOTE"} {
            note $name
        } else {
            item $status $name $figure $reason
        }
    }
} message]} {
    item FAIL final_checks - "error: $message"
    if {[info exists sessions]} {
        dict for {corner session} $sessions {
            catch {exec kill {*}[pid $session]}
            catch {close $session}
        }
    }
}
finish
