# Take out the tree builder's latency-balancing buffer ahead of a bank clock that it has made
# the latest clock pin of clk.
# The tree builder balances the banks' macro tree against the register tree with chains of
# delay buffers (delaybuf_*). Its last buffer ahead of iq_ram2 and iq_ram3 overshot by 0.2 ns:
# after routing those two bank clocks were the latest pins of clk, 0.14 ns after any register,
# and set the skew past the specification's 0.6 ns (runs/power-recovery.rst). A delay buffer
# whose loads are all bank clock pins is removed, and its loads joined to its input net, when
# those pins arrive after every register of clk and its input arrives after the earliest register,
# so that without it they fall inside the registers' spread. Arrivals are the slow corner's with placement parasitics.
proc balance_bank_clocks {} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set arrival {pin {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        expr {$path eq "NULL" ? -1 : [$path arrival] * 1e9}
    }}
    set banks [get_pins -hierarchical */u_sram/?_CLK]
    if {[llength $banks] != 8} {
        utl::error FLW 960 "found [llength $banks] bank clock pins, expected 8"
    }
    set bank_names {}
    foreach pin $banks { dict set bank_names [get_full_name $pin] 1 }
    set values {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[dict exists $bank_names [get_full_name $pin]]} continue
        lappend values [apply $arrival $pin]
    }
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    utl::info FLW 961 [format "clk registers: %.3f to %.3f ns" $earliest $latest]

    set removed 0
    set drivers {}
    foreach pin $banks {
        set term [sta::sta_to_db_pin $pin]
        set net [$term getNet]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [list [$other getInst] $net] }
        }
    }
    dict for {name entry} $drivers {
        lassign $entry inst net
        if {![string match *delaybuf_* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set loads {}
        set others 0
        foreach term [$net getITerms] {
            if {[$term getInst] eq $inst} continue
            set full "[[$term getInst] getName]/[[$term getMTerm] getName]"
            if {[dict exists $bank_names $full]} { lappend loads $term } else { incr others }
        }
        if {$others || ![llength $loads]} continue
        set input ""
        foreach term [$inst getITerms] { if {[$term isInputSignal] && [[$term getMTerm] getName] eq "A"} { set input $term } }
        if {$input eq "" || [$input getNet] eq "NULL"} continue
        set upstream [$input getNet]
        set after [tcl::mathfunc::max {*}[lmap term $loads {apply $arrival [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]}]]
        set before [apply $arrival [get_pins "$name/A"]]
        if {$after <= $latest || $before < $earliest} {
            utl::info FLW 962 [format "kept %s: bank clocks at %.3f ns, its input at %.3f ns" $name $after $before]
            continue
        }
        foreach term $loads {
            $term disconnect
            $term connect $upstream
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        utl::info FLW 963 [format "removed %s: bank clocks at %.3f ns, its input at %.3f ns" $name $after $before]
    }
    if {$removed} {
        estimate_parasitics -placement
        sta::find_timing_cmd 1
        set late {}
        foreach pin [get_pins -hierarchical */u_sram/?_CLK] { lappend late [apply $arrival $pin] }
        utl::info FLW 964 [format "bank clocks now at %.3f to %.3f ns" [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    }
    return $removed
}
