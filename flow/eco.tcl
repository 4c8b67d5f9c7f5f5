# ECO_START, ECO_RESULT, ECO_SPEF_SLOW, ECO_SPEF_FAST, FLOW_SDC and PROJECT_FLOW come from flow/flow.mk
proc fail {message} {
    puts "ERROR $message"
    exit 1
}
foreach name {ECO_START ECO_RESULT ECO_SPEF_SLOW ECO_SPEF_FAST FLOW_SDC PROJECT_FLOW MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {ECO_START ECO_SPEF_SLOW ECO_SPEF_FAST} {
    if {![file readable $::env($name)]} { fail "$::env($name) cannot be read" }
}

set_thread_count 8

# views, one corner each for setup and hold
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow ${stdcell}_slow_1p08V_125C.lib
read_liberty -corner fast ${stdcell}_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PROJECT_FLOW)/layer_rc.tcl
source $::env(PROJECT_FLOW)/routing_layers.tcl
source $::env(PROJECT_FLOW)/route_layers.tcl

# The sign-off extraction of the routed block stands for every untouched net.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# repair
# Hold cells come after the setup repair, so that a resized driver cannot undo them.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# The routed block's worst paths lose up to 0.9 ns in each sg13g2_buf_1 of the fanout trees
# that placement repair built for estimated wires, which extract at 50 to 130 fF. Every
# small buffer within 0.2 ns of failing is therefore made an sg13g2_buf_4 before the repair.
set upsized 0
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
    set slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
    if {$slack < 0.2} {
        replace_cell $inst sg13g2_buf_4
        incr upsized
    }
}
utl::info FLW 942 "$upsized small buffers within 0.2 ns of failing made sg13g2_buf_4"
report_worst_slack -max -digits 3

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
# Rerouting the touched nets moved fast-corner hold by up to 0.05 ns after a 0.03 ns margin.
repair_timing -hold -hold_margin 0.06
detailed_placement
utl::info FLW 940 "placement violations after the repair: [check_placement -verbose]"

# A buffer put in front of a bank's pin, or behind a bank's output or an input port, leaves the
# pin's diode on the other net: each such pin gets a diode of its own (flow/edge_diodes.tcl).
source $::env(PROJECT_FLOW)/banks.tcl
# The cell inputs listed in flow/antenna_pins.txt get one too (flow/antenna_pins.tcl).
source $::env(PROJECT_FLOW)/edge_diodes.tcl
source $::env(PROJECT_FLOW)/antenna_pins.tcl
place_edge_diodes $::edge_diode_reach

# Nets whose pins were added, resized or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 941 "[dict size $touched] nets to route again, $removed cells removed"
global_route -end_incremental

# route, then antennas, fill and supplies
set route_args [list -output_drc $::env(ECO_RESULT).drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
write_db $::env(ECO_RESULT).unfilled.odb
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_antennas
write_db $::env(ECO_RESULT)
