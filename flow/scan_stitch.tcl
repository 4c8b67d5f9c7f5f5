set block [ord::get_db_block]

# The port that clocks a flop, traced back through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 950 "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# scan flops by clock
set domains [dict create]
set names [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    # spare flops stay out of the chains, their scan pins tied (flow/spares.tcl)
    if {[string match spare_* [$inst getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        utl::error FLW 951 "no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
    dict set names [string map {\\ ""} [$inst getName]] $inst
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
    utl::error FLW 952 "scan flops are clocked from [dict keys $domains], expected clk and ring_clk"
}

# Flops are taken in columns, up one column and down the next. A column width of
# sqrt(3A/n) keeps such a tour short for n flops spread evenly over an area A.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set column [expr {sqrt(3.0 * $core_area / [llength [concat {*}[dict values $domains]]])}]

# A synchronizer's first stage is followed by its own second stage, so that no chain
# ends on it and its output feeds nothing else.
proc tour {flops column names} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set index [expr {int($x / $column)}]
        lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    set units {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        set inst [lindex $item 2]
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^(.*sync_q)\[1\](.*)$} $name -> stem tail] && [dict exists $names "$stem\[0\]$tail"]} continue
        if {[regexp {^(.*sync_q)\[0\](.*)$} $name -> stem tail] && [dict exists $names "$stem\[1\]$tail"]} {
            lappend units [list $inst [dict get $names "$stem\[1\]$tail"]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc split_units {units count} {
    set size [llength [concat {*}$units]]
    set chains {}
    set chain {}
    set done 0
    foreach unit $units {
        if {[llength $chains] < $count - 1 && [llength $chain] && ($done + [llength $unit] / 2.0) > $size * ([llength $chains] + 1) / double($count)} {
            lappend chains $chain
            set chain {}
        }
        lappend chain {*}$unit
        incr done [llength $unit]
    }
    lappend chains $chain
    return $chains
}

set chains [concat [split_units [tour [dict get $domains clk] $column $names] 8] \
                   [split_units [tour [dict get $domains ring_clk] $column $names] 1]]

# wiring: scan enable to every flop, then scan_in, SCD to Q down the chain, scan_out
set enable [port_net $block scan_en]
set index 0
foreach chain $chains {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $previous
        }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} {
        utl::error FLW 953 "port scan_out\[$index\] is missing"
    }
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    # the tie cell that held the port low goes once nothing else uses it
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    utl::info FLW 954 "scan chain $index: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}
