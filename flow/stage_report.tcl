# STAGE_DB, STAGE_NAME, STAGE_CORNER, TIMING_SDC, STAGE_REPORT_DIR and, after global routing,
# ROUTE_AGAIN and PROJECT_FLOW come from flow/flow.mk. A figure that cannot be found is a FAIL.
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {STAGE_DB STAGE_CORNER TIMING_SDC STAGE_REPORT_DIR STAGE_NAME} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(STAGE_CORNER)
set views {slow {stdcell_slow_1p08V_125C slow_1p08V_125C} fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $views $corner]} { fail "unknown corner $corner" }
lassign [dict get $views $corner] stdcell_view sram_view
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_$stdcell_view.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_view.lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source flow/layer_rc.tcl

# parasitics
# Global routing parasitics cannot be rebuilt from stored guides (GRT-0008), so a
# globally routed database is routed again here with the stage's own layer settings.
if {[info exists ::env(ROUTE_AGAIN)] && $::env(ROUTE_AGAIN)} {
    source $::env(PROJECT_FLOW)/route_layers.tcl
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# slack
set report $::env(STAGE_REPORT_DIR)/$::env(STAGE_NAME)_$corner.rpt
set out [open $report w]
puts $out "database $::env(STAGE_DB)"
puts $out "corner $corner, constraints $::env(TIMING_SDC)"
foreach {label side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    if {![string is double -strict $worst] || abs($worst) > 1e-3} { fail "no $label slack at $corner" }
    puts $out [format "%-5s wns %8.3f ns  tns %10.3f ns" $label [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}

# clock arrival at the registers and the banks
# The spread of the registers' own arrivals stands for skew, since report_clock_skew reads high here.
foreach clock {clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} { fail "no clock arrival at [get_full_name $pin]" }
        lappend arrivals [expr {[$path arrival] * 1e9}]
    }
    if {[llength $arrivals] < 2} { fail "clock $clock reaches [llength $arrivals] registers" }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set mean_arrival($clock) $mean
    set tail [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]
    set head [lindex $arrivals [expr {int(0.01 * ([llength $arrivals] - 1))}]]
    puts $out [format "%-8s %5d registers  latency min %.3f mean %.3f max %.3f ns  skew %.3f ns (1st to 99th percentile %.3f)" \
        $clock [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [expr {$tail - $head}]]
}
foreach pin [get_pins -hierarchical */u_sram/?_CLK] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { fail "no clock arrival at [get_full_name $pin]" }
    set arrival [expr {[$path arrival] * 1e9}]
    puts $out [format "%-34s arrival %.3f ns, %+.3f from the registers' mean" [get_full_name $pin] $arrival [expr {$arrival - $mean_arrival(clk)}]]
}
if {[llength [get_pins -hierarchical */u_sram/?_CLK]] != 8} { fail "expected the 8 clock pins of the banks" }

# cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create logic 0 buffers 0 delay 0 clock 0 physical 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match delaybuf* $name]} {
        dict incr counts clock
    } elseif {[string match sg13g2_dly* [$master getName]]} {
        dict incr counts delay
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
        dict incr counts buffers
    } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        dict incr counts physical
    } else {
        dict incr counts logic
    }
    set cell_area [expr {$cell_area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$cell_area <= 0 || $core_area <= 0} { fail "no cell or core area" }
puts $out [format "cells %d (%s)" [tcl::mathop::+ {*}[dict values $counts]] \
    [join [lmap {kind count} $counts {format "%s %d" $kind $count}] ", "]]
puts $out [format "standard cell area %.0f um2, utilization %.2f%% of the core less the banks, %.2f%% with them" \
    $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $out
