# Placement gate: openroad -exit flow/check_constraints.tcl, from the project's root,
# with PLACED_DB set to the placed database and CHECK_SDC to the constraints to read.
# PLACED_STAGE is detailed (the default) or global, and CHECK_PHYSICAL=0 leaves out the
# macro and supply checks, which do not depend on the constraints.
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

foreach name {PLACED_DB CHECK_SDC PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set stage [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "detailed"}]
if {$stage ni {global detailed}} {
    puts "FAIL PLACED_STAGE is $stage, expected global or detailed"
    exit 1
}
set physical [expr {![info exists ::env(CHECK_PHYSICAL)] || $::env(CHECK_PHYSICAL) ne "0"}]

# views at both corners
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
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL no block in $::env(PLACED_DB)"
    exit 1
}

# Every object query in the constraints must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::unchecked_COMMAND {*}$args]
        if {![llength $found]} {
            fail "COMMAND $args matches nothing"
        }
        return $found
    }]
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "$::env(CHECK_SDC) does not read: $message"
}

# no unconstrained endpoint, missing delay, unclocked register or loop
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks]} {
    fail "check_setup reports problems with $::env(CHECK_SDC)"
}

# Spare flops hold their clock pin tied low, so they are the only registers allowed without a clock.
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} continue
    set name [get_full_name $pin]
    if {[string match spare_* $name]} {
        incr spare_flops
    } else {
        lappend unclocked $name
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins without a clock with $::env(CHECK_SDC), first [lindex $unclocked 0]"
}
puts "check_constraints: $spare_flops spare flops without a clock"

if {!$physical} {
    if {[llength $failures]} {
        puts "check_constraints: [llength $failures] failures with $::env(CHECK_SDC)"
        exit 1
    }
    puts "check_constraints: $::env(CHECK_SDC) passes (macros and supplies checked with the first constraints)"
    exit 0
}

# SRAM placement
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 6} {
    fail "[llength $macros] macros placed, expected 6"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name at ($x $y) is off the manufacturing grid"
    }
    set expected [expr {[string match *iq_ram* $name] ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        fail "$name is [$inst getOrient], expected $expected"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# supply pins: on a supply net of their kind, and reached by the grid
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] supply pins are not on a supply net of their kind, first [lrange $loose 0 4]"
}
# Before legalization the movable cells stand off their rows, so the grid is then checked
# with the fixed instances alone (banks and capture flops).
set grid_scope [expr {$stage eq "global" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
        fail "$net grid: $message"
    }
}

if {[llength $failures]} {
    puts "check_constraints: [llength $failures] failures with $::env(CHECK_SDC)"
    exit 1
}
if {$stage eq "global"} {
    puts "NOT CHECKED that the rails reach the supply pins of the movable cells, which stand on no row before legalization"
    puts "check_constraints: $::env(CHECK_SDC) and the globally placed database pass, with 1 item not checked (NOT CHECKED above)"
} else {
    puts "check_constraints: $::env(CHECK_SDC) and the placed database pass"
}
