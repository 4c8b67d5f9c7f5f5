# VIEWS_DB, VIEWS_CORNER, VIEWS_SPEF, VIEWS_SDC, VIEWS_WRITE (some of lib lef sdc), VIEWS_DIR and
# VIEWS_WORK come from flow/flow.mk. The mode is the name of the SDC file.
foreach name {VIEWS_DB VIEWS_CORNER VIEWS_SPEF VIEWS_SDC VIEWS_WRITE VIEWS_DIR VIEWS_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set corner $::env(VIEWS_CORNER)
set mode [file rootname [file tail $::env(VIEWS_SDC)]]
set write $::env(VIEWS_WRITE)
set top skara_ttcm
set stdcells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc only_file {pattern} {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        puts "FAIL expected one file for $pattern, found [llength $found]"
        exit 1
    }
    return [lindex $found 0]
}

read_db $::env(VIEWS_DB)

# the standard cells and each SRAM master that the layout holds, at this corner
read_liberty [only_file $stdcells/sg13g2_stdcell_${corner}.lib]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set macros [$master getName] 1 }
}
# The SRAMs come at the same process and voltage; the kit's fast SRAM view is at -55 C.
set process [lindex [split $corner _] 0]
foreach macro [dict keys $macros] {
    read_liberty [only_file $srams/${macro}_${process}_*.lib]
}

# The mode's constraints after the tree. The driving cell on the inputs is left out, since the
# timing model would otherwise carry that cell's delay into every input arc, and the chip's own
# drivers come on top of the model.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

file mkdir $::env(VIEWS_DIR)
if {"sdc" in $write} {
    write_sdc -no_timestamp $::env(VIEWS_DIR)/${top}_${mode}.sdc
}
if {"lef" in $write} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/${top}.lef
    # The cell pins on each port's net, from which scripts/lef_antenna.py gives the abstract its
    # antenna gate and diffusion areas: write_abstract_lef writes none.
    set pins [open $::env(VIEWS_WORK)/${top}.port_pins w]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            puts $pins "[$bterm getName] [[$mterm getMaster] getName] [$mterm getName]"
        }
    }
    close $pins
    # the same nets' own metal and cuts, layer by layer
    source [file join [file dirname [info script]] port_metal.tcl]
}
if {"lib" in $write} {
    # write_timing_model counts the source latency into the model, and the clock ports have none here
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${top}_${corner} -cell_name $top $::env(VIEWS_DIR)/${top}_${corner}.lib
}

# figures for the record: the setup and hold slack that the model stands for
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
