proc snap {value origin pitch mode} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$mode eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

# The read data pins of a bank that drive something.
proc read_pins {macro} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            lappend pins $iterm
        }
    }
    return $pins
}

# The capture flops of a bank, each with the read data pin that feeds it, as {flop pin} pairs.
# Synthesis names the register after the wrapper's output, so its flops are found as those
# that the read data reaches through at most two gates (the capture enable's multiplexer).
proc capture_flops {macro} {
    set pairs {}
    foreach pin [read_pins $macro] {
        set nets [list [$pin getNet]]
        for {set depth 0} {$depth < 3} {incr depth} {
            set next {}
            foreach net $nets {
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} continue
                    set inst [$sink getInst]
                    if {[[$inst getMaster] isSequential]} {
                        if {[[$sink getMTerm] getName] eq "D"} { lappend pairs [list $inst $pin] }
                    } elseif {![[$inst getMaster] isBlock]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $pairs]
}

# The centre of a pin's shapes, in database units.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The band along a bank's pin edge, {x0 y0 x1 y1} in um: rows from the first row boundary at
# least the clearance past the pins, as wide as the bank.
proc pin_band {block macro rows clearance} {
    set dbu [$block getDbUnitsPerMicron]
    set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set box [$macro getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ly [expr {[$box yMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    set uy [expr {[$box yMax] / double($dbu)}]
    set pin_y [lindex [pin_centre [lindex [read_pins $macro] 0]] 1]
    if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
        set high [snap [expr {$ly - $clearance}] $core_ly $row floor]
        return [list $lx [expr {$high - $rows * $row}] $ux $high]
    }
    set low [snap [expr {$uy + $clearance}] $core_ly $row ceil]
    return [list $lx $low $ux [expr {$low + $rows * $row}]]
}
