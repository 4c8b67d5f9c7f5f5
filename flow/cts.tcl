# Port budgets follow the built tree, so the constraints are read again before timing is
# repaired here rather than in the stock step. SDC_FILE is unset by now, hence FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# split clock buffers above the Liberty fanout limit of 8 (flow/clock_fanout.tcl)
source $::env(PROJECT_FLOW)/clock_fanout.tcl
utl::info FLW 952 "clock buffers split: [split_clock_fanout 8]"

# bank clocks that the tree's latency balancing has made late (flow/clock_balance.tcl)
source $::env(PROJECT_FLOW)/clock_balance.tcl
utl::info FLW 965 "bank clock delay buffers removed: [balance_bank_clocks]"

# open the bank pin bands
# The input hold delay cells of each bank belong next to its pins, so the blockages that
# kept placement out of the band are removed before hold repair. The capture flops stay FIRM.
source $::env(PROJECT_FLOW)/banks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(BANK_KEEPOUT) * $dbu)}]
set opened 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    lassign [lmap value [pin_band $block $macro $::env(BANK_BAND_ROWS) $::env(BANK_CLEARANCE)] {expr {round($value * $dbu)}}] lx ly ux uy
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] || [$box xMin] < $lx - $keepout || [$box xMax] > $ux + $keepout
            || [$box yMin] < $ly || [$box yMax] > $uy} continue
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
utl::info FLW 930 "removed $opened band blockages, [llength [$block getBlockages]] left"

# repair setup and hold at every corner
estimate_parasitics -placement
repair_timing_helper
detailed_placement
utl::info FLW 931 "placement violations after repair: [check_placement -verbose]"
global_connect
estimate_parasitics -placement
