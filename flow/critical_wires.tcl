# Wires of the nets on near-critical setup paths, one box a line (layer and corners in database
# units), for flow/fill.py to keep its fill away from. Timing is from the slow corner's Liberty,
# the routed block's extraction and the flow's constraints.
read_db $::env(CRITICAL_DB)
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty ${stdcell}_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PROJECT_FLOW)/layer_rc.tcl
read_spef $::env(CRITICAL_SPEF)
report_worst_slack -max -digits 3

# nets whose driver lies on a path within the margin
set margin $::env(CRITICAL_MARGIN)
set block [ord::get_db_block]
set stream [open $::env(CRITICAL_WIRES) w]
set nets 0
set boxes 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set drivers [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {[llength $drivers] == 0} continue
    set slack [get_property [lindex $drivers 0] slack_max]
    if {$slack eq "INF" || $slack > $margin} continue
    incr nets

    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            puts $stream "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            incr boxes
        }
    }
}
close $stream
puts "critical nets within $margin ns: $nets, $boxes wire boxes"
