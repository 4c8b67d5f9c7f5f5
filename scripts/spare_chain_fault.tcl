# A bad copy for scripts/check_floorplan.tcl: spare_g00_flop0 put at the head of scan chain 0.
# CHAIN_FAULT_DB is read, CHAIN_FAULT_OUT written (make spare-chain-fault in scripts/checks.mk).
read_db $::env(CHAIN_FAULT_DB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set first ""
for {set hop 0} {$hop < 6 && $first eq ""} {incr hop} {
    set next ""
    foreach it [$net getITerms] {
        if {[[$it getMTerm] getName] eq "SCD"} { set first $it }
        if {[$it isInputSignal] && [string match sg13g2_buf_* [[[$it getInst] getMaster] getName]]} { set next [[[$it getInst] findITerm X] getNet] }
    }
    if {$first eq "" && $next ne ""} { set net $next }
}
if {$first eq ""} { puts "no SCD on scan_in[0]"; exit 1 }
set spare [$block findInst spare_g00_flop0]
foreach name {SCD Q} { set t [$spare findITerm $name]; if {[$t getNet] ne "NULL"} { [$t getNet] setDoNotTouch 0; $t disconnect } }
set link [odb::dbNet_create $block chain_fault_link]
[$spare findITerm SCD] connect $net
[$spare findITerm Q] connect $link
$first disconnect
$first connect $link
puts "spare_g00_flop0 put between scan_in\[0\] and [[$first getInst] getName]"
write_db $::env(CHAIN_FAULT_OUT)
