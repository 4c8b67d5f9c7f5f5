# PLACED_DB, TIMING_SDC and TIMING_REPORT come from flow/flow.mk.
foreach name {PLACED_DB TIMING_SDC TIMING_REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set stdcells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $stdcells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $stdcells/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner slow $srams/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $srams/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(TIMING_SDC)
source flow/layer_rc.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report

# logic depth of the worst paths
set out [open $report a]
puts $out "\nslack cells startpoint -> endpoint"
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} { incr cells }
    }
    puts $out [format "%8.3f %3d %s -> %s" [get_property $path slack] $cells \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
