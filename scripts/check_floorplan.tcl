# Floorplan and scan check

set root [file normalize [file dirname [info script]]/..]
set odb $root/build/wge_part/3_3_detail_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}
read_db $odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set failures 0

# Read the level's settings
if {$design ni {wge_part rata_wge}} {
    puts "Floorplan check FAILED: $odb holds $design, neither wge_part nor rata_wge"
    exit 1
}
source $root/flow/$design/settings.tcl
puts "Checking $odb ($design) against flow/$design/settings.tcl"

proc result {ok message} {
    if {$ok} {
        puts "  pass  $message"
    } else {
        puts "  FAIL  $message"
        incr ::failures
    }
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc listed {items} {
    return [expr {[llength $items] ? ": [lrange $items 0 4]" : ""}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

if {$design eq "wge_part"} {
    # Utilization
    # Fill cells don't count. The final database is held to the final target, a placed one to
    # the placed band, which leaves room for the tree and repairs.
    set area 0.0
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            incr fill
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / [$core area]}]
    if {$fill} {
        result [expr {$utilization <= $final_utilization}] \
            [format "utilization %.1f%% (cells, taps and macros over the core, fill left out), final target %s%%" \
            $utilization $final_utilization]
    } else {
        lassign $placed_utilization_band low high
        result [expr {$utilization >= $low && $utilization <= $high}] \
            [format "utilization %.1f%% (cells, taps and macros over the core), band %s to %s%%" $utilization $low $high]
    }

    # Macros
    set halo [expr {round($macro_halo * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    result [expr {[llength $macros] == 6}] "[llength $macros] macros placed, 6 expected"
    set keepouts {}
    foreach macro $macros {
        set name [$macro getName]
        set orient [$macro getOrient]
        result [expr {$orient in {R0 R180 MX MY}}] "$name orientation $orient"
        result [expr {[$macro getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed ([$macro getPlacementStatus])"
        set box [$macro getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
            [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        result $inside "$name inside the core"
        set own [$macro getHalo]
        result [expr {$own ne "NULL" && [$own xMin] >= $halo && [$own yMin] >= $halo &&
            [$own xMax] >= $halo && [$own yMax] >= $halo}] "$name has a halo of at least $macro_halo um"
        lappend keepouts [list $name $macro [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    # Keep-outs
    foreach entry $keepouts {
        lassign $entry name macro left bottom right top
        set intruders {}
        foreach inst [$block getInsts] {
            if {$inst eq $macro || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            set overlap [expr {[$box xMin] < $right && [$box xMax] > $left &&
                [$box yMin] < $top && [$box yMax] > $bottom}]
            if {$overlap} {
                lappend intruders [$inst getName]
            }
        }
        result [expr {![llength $intruders]}] "$name keep-out of $macro_halo um is clear[listed $intruders]"
    }

    # Pins
    set misplaced {}
    set wrong_layer {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                switch $pin_edge {
                    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                    east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                }
                if {!$on_edge} {
                    lappend misplaced [$bterm getName]
                }
                if {[[$box getTechLayer] getName] ne $pin_layer} {
                    lappend wrong_layer [$bterm getName]
                }
            }
        }
    }
    result [expr {![llength $misplaced]}] "every signal pin on the $pin_edge edge[expr {[llength $misplaced] ? ": not [lrange $misplaced 0 4]" : ""}]"
    result [expr {![llength $wrong_layer]}] "every signal pin on $pin_layer[expr {[llength $wrong_layer] ? ": not [lrange $wrong_layer 0 4]" : ""}]"
} else {
    # Macros
    set expected_macros {wge_part 8 fakeram_256x128 1 fakeram7_64x28 1}
    set macros {}
    set partitions {}
    set counts {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            dict incr counts $master
        }
        if {$master eq "wge_part"} {
            lappend partitions $inst
        }
    }
    set expected_count 0
    set count_ok [expr {[dict size $counts] == [dict size $expected_macros]}]
    dict for {master count} $expected_macros {
        incr expected_count $count
        if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
            set count_ok 0
        }
    }
    result $count_ok "[llength $macros] macros placed ($counts), $expected_count expected ($expected_macros)"
    foreach macro $macros {
        set name [$macro getName]
        set orient [$macro getOrient]
        result [expr {$orient in {R0 R180 MX MY}}] "$name orientation $orient"
        result [expr {[$macro getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed ([$macro getPlacementStatus])"
        set box [$macro getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
            [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        result $inside "$name inside the core"
    }

    # Partition rows
    set rows {}
    foreach inst $partitions {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set row_sizes [lmap {y members} $rows {llength $members}]
    result [expr {$row_sizes eq {4 4}}] "partitions in two rows of four (rows of $row_sizes)"
    set row_list {}
    foreach y [lsort -integer [dict keys $rows]] {
        lappend row_list [lsort -command {apply {{a b} {
            expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
        }}} [dict get $rows $y]]
    }

    # Channels
    set channel_limit 12.0
    foreach row $row_list {
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
            result [expr {$gap >= 0 && $gap <= $channel_limit * $dbu}] \
                "channel [$west getName] to [$east getName] [microns $gap] um, at most $channel_limit"
        }
    }
    if {[llength $row_list] == 2} {
        lassign $row_list south_row north_row
        foreach south $south_row north $north_row {
            if {$south eq "" || $north eq ""} {
                continue
            }
            set aligned [expr {[[$south getBBox] xMin] == [[$north getBBox] xMin]}]
            set gap [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]
            result [expr {$aligned && $gap >= 0 && $gap <= $channel_limit * $dbu}] \
                "spine [$south getName] to [$north getName] [microns $gap] um, at most $channel_limit[expr {$aligned ? "" : ", columns not aligned"}]"
        }

        # Every partition's pins face the spine
        set spine [expr {([[[lindex $south_row 0] getBBox] yMax] + [[[lindex $north_row 0] getBBox] yMin]) / 2.0}]
        foreach inst [concat $south_row $north_row] {
            set sum 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                    set pin_box [$iterm getBBox]
                    set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
                    incr count
                }
            }
            set box [$inst getBBox]
            set center [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set facing [expr {$count > 0 && abs($sum / $count - $spine) < abs($center - $spine)}]
            result $facing "[$inst getName] ([$inst getOrient]) has its pins toward the spine"
        }
    }

    # Outline
    # The height comes in whole rows and the north strip's depth is set by the residue SRAM,
    # so 2:1 is held within 1% (about 2.8 um of height), five times the step of one row.
    set aspect_tolerance 0.01
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result [expr {abs($aspect / 2.0 - 1.0) <= $aspect_tolerance}] \
        [format "outline %s x %s um, aspect %.4f, 2:1 within %g%%" [microns [$die dx]] [microns [$die dy]] \
        $aspect [expr {100 * $aspect_tolerance}]]

    # Pin sides
    # The descriptor, ingress and drain buses face the scratchpad on the north edge, every
    # other signal pin enters on the south edge.
    set north_buses {desc_* ing_* drn_*}
    set off_edge {}
    set wrong_layer {}
    set edges {north {} south {}}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set edge south
        foreach pattern $north_buses {
            if {[string match $pattern $name]} {
                set edge north
            }
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {![llength $boxes]} {
            lappend off_edge $name
        }
        foreach box $boxes {
            if {$edge eq "north" && [$box yMax] != [$die yMax] || $edge eq "south" && [$box yMin] != [$die yMin]} {
                lappend off_edge $name
            }
            if {[[$box getTechLayer] getName] ne $pin_layer} {
                lappend wrong_layer $name
            }
        }
        dict lappend edges $edge $name
    }
    result [expr {![llength $off_edge]}] \
        "[llength [dict get $edges north]] descriptor, ingress and drain pins on the north edge and\
        [llength [dict get $edges south]] others on the south edge[expr {[llength $off_edge] ? ": not [lrange $off_edge 0 4]" : ""}]"
    result [expr {![llength $wrong_layer]}] \
        "every signal pin on $pin_layer[expr {[llength $wrong_layer] ? ": not [lrange $wrong_layer 0 4]" : ""}]"

    # Pin order
    set pin_order $root/flow/rata_wge/pin_order.txt
    if {[info exists ::env(CHECK_PIN_ORDER)]} {
        set pin_order $::env(CHECK_PIN_ORDER)
    }
    set order {}
    set unread {}
    if {[catch {open $pin_order} file]} {
        lappend unread "cannot open $pin_order"
    } else {
        set number 0
        while {[gets $file line] >= 0} {
            incr number
            if {[string match "#*" $line] || [string trim $line] eq ""} {
                continue
            }
            if {[catch {lassign $line edge position port offset; llength $line} fields] || $fields != 4 ||
                $edge ni {north south} || ![string is integer -strict $position] ||
                ![string is double -strict $offset]} {
                lappend unread "line $number"
                continue
            }
            dict lappend order $edge [list $position $port $offset]
        }
        close $file
    }
    result [expr {![llength $unread] && [dict size $order]}] \
        "pin order [string map [list $root/ ""] $pin_order] read[expr {[llength $unread] ? ": unread [lrange $unread 0 4]" : ""}]"
    set listed_ports {}
    foreach edge {north south} {
        set entries [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]
        set rising [llength $entries]
        set index 0
        set last ""
        foreach entry $entries {
            lassign $entry position port offset
            if {$position != $index || ($last ne "" && $offset <= $last)} {
                set rising 0
            }
            set last $offset
            incr index
            lappend listed_ports $port
        }
        result $rising "$edge edge: [llength $entries] pins in the pin order, positions from 0 with offsets rising west to east"
    }
    set signal_ports [concat [dict get $edges north] [dict get $edges south]]
    set repeated [lmap port [lsort -unique $listed_ports] {
        expr {[llength [lsearch -all -exact $listed_ports $port]] > 1 ? $port : [continue]}
    }]
    set unlisted [lmap port $signal_ports {expr {$port in $listed_ports ? [continue] : $port}}]
    set unknown [lmap port $listed_ports {expr {$port in $signal_ports ? [continue] : $port}}]
    result [expr {![llength $repeated] && ![llength $unlisted] && ![llength $unknown]}] \
        "pin order lists each of the [llength $signal_ports] signal ports once[listed [concat $repeated $unlisted $unknown]]"

    # Pin places
    # pins.tcl puts each pin at its offset from the die's centre line, snapped to a track, so
    # every pin must give the same centre line within 1 dbu and the line must lie within half
    # a track of the die's centre.
    set pitch [[$tech findLayer $pin_layer] getPitch]
    set die_center [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set centers {}
    set off_place {}
    foreach edge {north south} {
        if {![dict exists $order $edge]} {
            continue
        }
        set placed {}
        foreach entry [dict get $order $edge] {
            lassign $entry position port offset
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
                continue
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
            if {!$on_edge} {
                lappend off_place "$port off the $edge edge"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend centers [list $port $offset [expr {$x - $offset * $dbu}]]
            lappend placed [list $port $x]
        }

        # Compare the edge's pins, west to east, with the order
        set west_to_east [lmap entry [lsort -real -index 1 $placed] {lindex $entry 0}]
        set expected [lmap entry [dict get $order $edge] {lindex $entry 1}]
        set first ""
        foreach port $west_to_east want $expected {
            if {$port ne $want} {
                set first "$port where the order has $want"
                break
            }
        }
        result [expr {$first eq ""}] "$edge pins west to east in the pin order's sequence[expr {$first ne "" ? ": $first" : ""}]"
    }
    set line_ok 0
    if {[llength $centers]} {
        set reference [expr {round([lindex $centers 0 2])}]
        foreach entry $centers {
            lassign $entry port offset line
            if {abs($line - $reference) > 1} {
                lappend off_place [format "%s at %s, offset %.3f, not %s" $port [microns [expr {$line + $offset * $dbu}]] \
                    [expr {($line - $reference) / $dbu + $offset}] $offset]
            }
        }
        set line_ok [expr {abs($reference - $die_center) <= $pitch / 2.0}]
        result $line_ok [format "centre line of the pins %s um, die centre %s um, within half an %s track (%s um)" \
            [microns $reference] [microns $die_center] $pin_layer [microns [expr {$pitch / 2.0}]]]
    }
    result [expr {$line_ok && ![llength $off_place]}] \
        "every pin at its pin order offset from the centre line[listed $off_place]"
}

# Routing layers
set limits [open $root/signoff/$design.limits.toml]
set limit ""
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit
close $limits
result [expr {$limit ne ""}] "routing limit $limit read from signoff/$design.limits.toml"
set limit_level [[$tech findLayer $limit] getRoutingLevel]
result [expr {[[$tech findLayer $routing_top_layer] getRoutingLevel] <= $limit_level}] \
    "flow routes signals up to $routing_top_layer, limit $limit"
set high_shapes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $limit_level} {
                lappend high_shapes [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
                lappend high_shapes [$net getName]
                break
            }
        }
    }
}
result [expr {![llength $high_shapes]}] "no signal pin or wire above $limit[listed $high_shapes]"

# Supplies
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
result [expr {![llength $floating]}] \
    "every supply pin on its supply net[expr {[llength $floating] ? ": not [lrange $floating 0 4]" : ""}]"

# Scan chains
# Follow each chain from its scan_in through buffers and inverters to the next SI pin, and
# from the last flop to a scan output. Functional outputs reached on the way don't count.
# At the top a chain may enter a partition's scan_in pin and leave on its scan_out pin.
if {$design eq "wge_part"} {
    set chains [lmap chain $scan_chains {list {*}$chain ""}]
} else {
    set chains {}
    foreach inst $partitions {
        regexp {(\d+)$} [$inst getName] -> index
        foreach side {0 1} {
            set chain [expr {2 * $index + $side}]
            lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" "" "[$inst getName]/scan_in\[$side\]"]
        }
    }
    dict for {clock clock_chains} $scan_chains {
        foreach chain $clock_chains {
            lappend chains [list {*}$chain $clock ""]
        }
    }
}
set scan_outputs [lmap chain $chains {lindex $chain 1}]

proc next_in_chain {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::scan_outputs} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
                lappend found [list block $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Trace a clock pin back through the tree's buffers, inverters and gates to a port
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return "nothing"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "an undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set clock_pins [lmap pin $inputs {expr {[[$pin getMTerm] getName] eq "CLK" ? $pin : [continue]}}]
        if {[llength $clock_pins] == 1} {
            set net [[lindex $clock_pins 0] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    return "a tree deeper than 100 stages"
}

set stitched 0
foreach chain $chains {
    lassign $chain scan_in scan_out clock block_pin
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 "chain $scan_in to $scan_out: $scan_in is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    set visited {}
    set blocks {}
    set other_clocks {}
    while {1} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            set end "a fork or dead end after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$object in $visited} {
            set end "a loop after $length flops"
            break
        }
        lappend visited $object
        if {$kind eq "block"} {
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            lappend blocks "[$inst getName]/$pin"
            set output [$inst findITerm [string map {scan_in scan_out} $pin]]
            set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        } else {
            incr length
            if {$clock ne "" && [set source [clock_source [$object findITerm CLK]]] ne $clock} {
                lappend other_clocks "[$object getName] on $source"
            }
            set net [[$object findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            set end "an unconnected output after $length flops"
            break
        }
    }
    incr stitched $length
    if {$block_pin ne ""} {
        result [expr {$end eq $scan_out && $length == 0 && $blocks eq [list $block_pin]}] \
            "chain $scan_in: through [expr {[llength $blocks] ? $blocks : "no partition"}], $length top flops, ends on $end"
    } else {
        set domain [expr {$clock eq "" ? "" : " on $clock"}]
        result [expr {$end eq $scan_out && $length > 0 && ![llength $blocks] && ![llength $other_clocks]}] \
            "chain $scan_in: $length flops$domain, ends on $end[expr {[llength $blocks] ? ", through $blocks" : ""}][expr {[llength $other_clocks] ? ", clocked elsewhere: [lrange $other_clocks 0 2]" : ""}]"
    }
}

# Scan coverage
set flops 0
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr flops
    } elseif {[regexp {^DFF} $master]} {
        set listed 0
        foreach pattern $scan_unscanned {
            if {[string match $pattern [$inst getName]]} {
                set listed 1
            }
        }
        if {!$listed} {
            incr unscanned
        }
    }
}
result [expr {$stitched == $flops && $flops > 0}] "$stitched of $flops scan flops on the chains"
result [expr {$unscanned == 0}] "$unscanned flops left unscanned outside the listed synchronizers"

if {$failures} {
    puts "Floorplan check FAILED: $failures problems in $odb"
    exit 1
}
puts "Floorplan check passed"
