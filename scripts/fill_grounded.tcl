# The GDS fill joins VSS in a copy of the final database, so that an extraction of the copy
# counts every fill shape as ground. Floating fill couples less, so the copy bounds its effect.
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]

set stream [open $::env(FILL_BOXES)]
set count 0
while {[gets $stream line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
    incr count
}
close $stream
puts "fill boxes on VSS: $count"
write_db $::env(FILL_GROUNDED_DB)
