# An ImageMagick drawing of PLACED_DB, one pixel per PICTURE_SCALE um: banks grey,
# keep-outs red, cells coloured by unit, pins black.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale [expr {$::env(PICTURE_SCALE) * $dbu}]
set die [$block getDieArea]
set height [expr {int(ceil([$die dy] / $scale))}]
set out [open $::env(PICTURE_MVG) w]
puts $out "viewbox 0 0 [expr {int(ceil([$die dx] / $scale))}] $height"
puts $out "fill white rectangle 0,0 [expr {int(ceil([$die dx] / $scale))}],$height"

proc rectangle {out colour box scale height} {
    lassign $box x0 y0 x1 y1
    puts $out [format "stroke none fill %s rectangle %.1f,%.1f %.1f,%.1f" $colour \
        [expr {$x0 / $scale}] [expr {$height - $y1 / $scale}] [expr {$x1 / $scale}] [expr {$height - $y0 / $scale}]]
}

set colours {
    *u_engine/u_forward* "#3b6fb6" *u_engine/u_window/* "#3b6fb6" *u_engine/u_backward* "#3a9a5b"
    *u_engine/u_stack/* "#3a9a5b" *u_engine/u_app/* "#2c4f7c" *u_engine/* "#7fa7d9" u_memory/* "#d08a2c"
    *u_exchange/* "#9b59b6" *u_permute* "#c0392b" *u_input/* "#16a0a0" *u_output/* "#b8860b" *u_copy/* "#b8860b"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set b [$inst getBBox]
    set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    if {[$master isBlock]} {
        rectangle $out "#9a9a9a" $box $scale $height
        continue
    }
    set colour "#b0b0b0"
    set name [string map {\\ ""} [$inst getName]]
    foreach {pattern value} $colours {
        if {[string match $pattern $name]} {
            set colour $value
            break
        }
    }
    rectangle $out $colour $box $scale $height
}
foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    rectangle $out "#e03030" [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] $scale $height
}
foreach bterm [$block getBTerms] {
    set b [$bterm getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2.0 / $scale}]
    set y [expr {$height - ([$b yMin] + [$b yMax]) / 2.0 / $scale}]
    puts $out [format "stroke none fill black circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 2}] $y]
}
close $out
