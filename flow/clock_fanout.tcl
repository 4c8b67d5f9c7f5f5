# Split clock-tree buffers that drive more than the Liberty fanout limit.
# The tree builder limits the leaves (CTS_CLUSTER_SIZE), but where the H-tree's inner levels
# collapse, as over the ring_clk flops that stand in one small region, a level-1 buffer can be
# left driving 16 buffers of the level below. Each such load set is split by position into
# groups of at most the limit, and every group gets a copy of the driving buffer at its centre,
# so every sink of the net gains the same one stage and the branch stays balanced.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] <= $limit} continue
        set master [[$driver getInst] getMaster]
        if {![string match "sg13g2_buf_*" [$master getName]]} continue
        lappend nets [list $net $driver $loads]
    }
    foreach entry $nets {
        lassign $entry net driver loads
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        if {$groups > $limit} {
            utl::error FLW 951 "clock net [$net getName] has [llength $loads] loads, more than $limit groups of $limit"
        }
        # order the loads along the longer side of their bounding box, then cut into equal groups
        set points {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend points [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set xs [lmap p $points {lindex $p 0}]
        set ys [lmap p $points {lindex $p 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set size [expr {([llength $points] + $groups - 1) / $groups}]
        set dbu [$block getDbUnitsPerMicron]
        set netname [$net getName]
        for {set g 0} {$g < $groups} {incr g} {
            set group [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            if {![llength $group]} continue
            set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / double([llength $group]) / $dbu}]
            set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double([llength $group]) / $dbu}]
            set pins [lmap p $group {get_pins [lindex $p 2]}]
            set name "clkbuf_split_${g}_[string map {/ _ \[ _ \] _} $netname]"
            insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $pins \
                -location [list $cx $cy] -buffer_name $name -net_name "${name}_net"
            set new [$block findNet "${name}_net"]
            if {$new ne "NULL"} { $new setSigType CLOCK }
            incr split
        }
        utl::info FLW 950 "clock net $netname: [llength $loads] loads split into $groups groups behind new buffers"
    }
    return $split
}
