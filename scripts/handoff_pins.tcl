# Top pin table

set odb $::env(HANDOFF_ODB)
set order_file $::env(HANDOFF_PIN_ORDER)
set out $::env(HANDOFF_PINS)

proc fail {message} {
    puts "handoff_pins: FAILED: $message"
    exit 1
}

# Read the pin order
set order {}
set source [open $order_file]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 4 || ![string is integer [lindex $line 1]] || ![string is double [lindex $line 3]]} {
        fail "unread line in $order_file: $line"
    }
    lappend order $line
}
close $source
puts "handoff_pins: [llength $order] ports in the pin order"

# Find each signal port's pin in the final database
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
array set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        fail "[$bterm getName] has [llength $bpins] pins, one expected"
    }
    set bpin [lindex $bpins 0]
    if {[$bpin getPlacementStatus] eq "NONE"} {
        fail "[$bterm getName] is not placed"
    }
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
        fail "[$bterm getName] has [llength $boxes] shapes, one expected"
    }
    set box [lindex $boxes 0]
    set placed([$bterm getName]) [list [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
        [$box getDX] [$box getDY]]
}

# Check each edge against its rule
# Positions run west to east, the pins keep the rule's offsets from each other,
# and each bus runs from bit 0 upward.
set rows {}
array set edge_start {}
array set last_x {}
array set last_bit {}
foreach entry $order {
    lassign $entry edge position port offset
    if {![info exists placed($port)]} {
        fail "$port is in the pin order but not in the database"
    }
    lassign $placed($port) layer x y width height
    unset placed($port)
    switch $edge {
        north { set on_edge [expr {$y + $height / 2.0 == [$die yMax]}] }
        south { set on_edge [expr {$y - $height / 2.0 == [$die yMin]}] }
        default { fail "$port is on an unknown edge $edge" }
    }
    if {!$on_edge} {
        fail "$port is not on the $edge edge (centre y [expr {$y / $dbu}] um)"
    }
    if {![info exists edge_start($edge)]} {
        set edge_start($edge) [list $x $offset]
    }
    lassign $edge_start($edge) first_x first_offset
    set expected [expr {$first_x + ($offset - $first_offset) * $dbu}]
    if {abs($x - $expected) > 1} {
        fail "$port is at x [expr {$x / $dbu}] um, [expr {$expected / $dbu}] um by the pin order"
    }
    if {[info exists last_x($edge)] && $x <= $last_x($edge)} {
        fail "$port at position $position is not east of the pin before it"
    }
    set last_x($edge) $x
    if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
        if {[info exists last_bit($bus)] && $bit != $last_bit($bus) + 1} {
            fail "$port follows bit $last_bit($bus) of $bus west to east"
        }
        set last_bit($bus) $bit
    }
    lappend rows [format "%s,%s,%d,%s,%.4f,%.4f,%.4f,%.4f" $port $edge $position $layer \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$width / $dbu}] [expr {$height / $dbu}]]
}
if {[array size placed]} {
    fail "[array size placed] ports are in the database but not in the pin order: [lsort [array names placed]]"
}

# Write the table
file mkdir [file dirname $out]
set sink [open $out w]
puts $sink "port,edge,position,layer,x_um,y_um,width_um,height_um"
puts $sink [join $rows \n]
close $sink
foreach edge {north south east west} {
    set count [llength [lsearch -all $rows "*,$edge,*"]]
    puts "handoff_pins: $edge edge, $count pins"
}
puts "handoff_pins: wrote $out"
