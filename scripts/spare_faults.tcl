# openroad -no_splash -exit scripts/spare_faults.tcl, with SPARE_DB and SPARE_WORK set.
# Writes two bad copies of the database for the spare-cell check to catch: rewired.odb, with the GATE
# input of the first unused spare clock gate moved onto a functional net, and missing.odb, with the
# first unused spare mux removed. SPARE_USED names the spare cells taken by an ECO, comma-separated
# or in a file.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set used [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {$used ne "" && [file isfile $used]} {
    set stream [open $used]
    set used [read $stream]
    close $stream
}
set used [regexp -all -inline {[^\s,]+} $used]

proc first_spare {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $pattern $name] && $name ni $::used} { lappend names $name }
    }
    set names [lsort $names]
    if {![llength $names]} { utl::error FLW 990 "no instance matches $pattern" }
    return [[ord::get_db_block] findInst [lindex $names 0]]
}

# a functional signal net with a driver and a load
set target ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [string match spare_* [$net getName]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
    set spare 0
    foreach iterm $iterms {
        if {[string match spare_* [[$iterm getInst] getName]]} { set spare 1 }
    }
    if {!$spare} {
        set target $net
        break
    }
}
if {$target eq ""} { utl::error FLW 991 "no functional net found" }

# The spare cells and most tie nets are dont_touch, which blocks any change of connection, so
# the flags are cleared for each change and set again before the copy is written.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set flags [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
    foreach object [list $inst $old $net] { $object setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    foreach object [list $inst $old $net] flag $flags { $object setDoNotTouch $flag }
}

# rewired gate input
set gate [first_spare spare_g*_gate*]
set pin [$gate findITerm GATE]
set tie [$pin getNet]
move_pin $pin $target
write_db $::env(SPARE_WORK)/rewired.odb
puts "rewired: [$gate getName]/GATE moved from [$tie getName] to [$target getName]"
move_pin $pin $tie

# removed mux
set mux [first_spare spare_g*_mux*]
set name [$mux getName]
$mux setDoNotTouch 0
foreach iterm [$mux getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $mux
write_db $::env(SPARE_WORK)/missing.odb
puts "missing: $name removed"
