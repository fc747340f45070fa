# Layout outline dump

read_db $::env(DRAW_ODB)
set block [ord::get_db_block]
set out [open $::env(DRAW_OUT) w]

# Write the die and every instance
# Instances whose name matches DRAW_MARK are drawn as marks, three rows high.
set mark_pattern ""
if {[info exists ::env(DRAW_MARK)]} {
    set mark_pattern $::env(DRAW_MARK)
}
set marks 0
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {$mark_pattern ne "" && [string match $mark_pattern [$inst getName]]} {
        set kind mark
        incr marks
    } elseif {[$master isBlock]} {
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
if {$mark_pattern ne "" && $marks == 0} {
    error "draw_layout: no instance matches $mark_pattern"
}
puts $out "dbu [$block getDbUnitsPerMicron]"
close $out
