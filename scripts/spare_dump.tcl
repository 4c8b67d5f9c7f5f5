# openroad -no_splash -exit scripts/spare_dump.tcl, with SPARE_DB and SPARE_DUMP set; read by scripts/spare_check.py.
# Coordinates are in database units, and names are written bare since they hold no spaces.
# The last line, "end", tells the reader that the dump is whole.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dump [open $::env(SPARE_DUMP) w]
puts $dump "block [$block getName] [$block getDbUnitsPerMicron]"

# instances
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    puts $dump [join [list inst [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] $x $y \
        [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst isDoNotTouch]]]
    if {![string match spare_* [$inst getName]]} continue

    # spare pins, open ones as "-"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $dump "spin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] $name"
    }
}

# signal nets with their pins and ports
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $dump "net [$net getName]"
    foreach iterm [$net getITerms] {
        puts $dump "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
        puts $dump "port [$bterm getName] [$bterm getIoType]"
    }
}

puts $dump end
close $dump
