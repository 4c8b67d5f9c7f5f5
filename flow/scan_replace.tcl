# Flops become scan flops before the power grid is built, because scan_replace
# crashes on this kit once the grid exists. SCE and SCD are wired at stitching.
scan_replace

set block [ord::get_db_block]
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    utl::error FLW 910 "[llength $plain] flops have no scan twin, first [lindex $plain 0]"
}
