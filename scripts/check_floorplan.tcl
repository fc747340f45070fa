# Floorplan and scan check

set root [file normalize [file dirname [info script]]/..]
set design wge_part
set odb $root/build/$design/3_3_detail_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}
source $root/flow/$design/settings.tcl
puts "Checking $odb against flow/$design/settings.tcl"
read_db $odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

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
set utilization [expr {100.0 * $area / [[$block getCoreArea] area]}]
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
set core [$block getCoreArea]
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
    result [expr {![llength $intruders]}] \
        "$name keep-out of $macro_halo um is clear[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
}

# Pins
set die [$block getDieArea]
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
result [expr {![llength $misplaced]}] \
    "every signal pin on the $pin_edge edge[expr {[llength $misplaced] ? ": not [lrange $misplaced 0 4]" : ""}]"
result [expr {![llength $wrong_layer]}] \
    "every signal pin on $pin_layer[expr {[llength $wrong_layer] ? ": not [lrange $wrong_layer 0 4]" : ""}]"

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
result [expr {![llength $high_shapes]}] \
    "no signal pin or wire above $limit[expr {[llength $high_shapes] ? ": [lrange $high_shapes 0 4]" : ""}]"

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
set scan_outputs [lmap chain $scan_chains {lindex $chain 1}]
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

set stitched 0
foreach chain $scan_chains {
    lassign $chain scan_in scan_out
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 "chain $scan_in to $scan_out: $scan_in is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    set visited {}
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
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "an unconnected QN after $length flops"
            break
        }
    }
    incr stitched $length
    result [expr {$end eq $scan_out && $length > 0}] "chain $scan_in: $length flops, ends on $end"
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
