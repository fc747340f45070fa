# Layout outline dump

read_db $::env(DRAW_ODB)
set block [ord::get_db_block]
set out [open $::env(DRAW_OUT) w]

# Write the die and every instance
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind [expr {[$master getName] eq "wge_part" ? "part" : "sram"}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    } elseif {[string match clkbuf* [$inst getName]] || [string match *ICG* [$master getName]]} {
        set kind clock
    } else {
        set kind cell
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $out "dbu [$block getDbUnitsPerMicron]"
close $out
