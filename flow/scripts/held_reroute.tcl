# Reroute a few nets with every other wire held where it is
#
# held_reroute BLOCK TARGETS DRC_REPORT
#
# 1. Each other routed net is made special for the session: its wire's
#    segments, patches and vias are copied as special boxes, which the router
#    treats as fixed metal, and the wire itself is detached from the net and
#    kept aside unchanged. Its global-route guides are dropped, since the
#    router rejects guides on a special net.
# 2. The stored pin access is cleared, so that the router computes it afresh;
#    with the stored one it stops after routing (DRT-0300) without writing.
# 3. The target nets lose their wires and guides, are routed globally again
#    (they are the only routable nets left) and then in detail, the router
#    writing its violations to DRC_REPORT.
# 4. The held nets get their own wires back and become regular nets again.
#
# Only the target nets' wires change; every other wire is the one the router
# wrote, byte for byte. It stops when a target gets no guides or no wire.
proc held_reroute {block targets drc_report} {
    # Hold every other routed net as special metal
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set path_itr [odb::dbWirePathItr]
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact $targets $net] >= 0} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        $wire detach
        $net setSpecial
        $net clearGuides
        lappend held $net $wire
    }
    puts "Held [expr {[llength $held] / 2}] nets as special metal ($shapes shapes)"
    
    # Let the router compute pin access afresh
    set pin_access_max 0
    foreach inst [$block getInsts] {
        set pin_access_max [expr {max($pin_access_max, [$inst getPinAccessIdx])}]
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            for {set index 0} {$index <= $pin_access_max} {incr index} {
                $master clearPinAccess $index
            }
        }
    }
    
    # Route the named nets again
    # (a net that a buffer insertion has just made has no wire yet)
    foreach net $targets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    global_route -allow_congestion
    foreach net $targets {
        if {[llength [$net getGuides]] == 0} {
            error "held_reroute: global routing gave [$net getName] no guides"
        }
    }
    detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
    foreach net $targets {
        if {[$net getWire] eq "NULL"} {
            error "held_reroute: detailed routing wrote no wire for [$net getName]"
        }
    }
    
    # Give the held nets their wires back
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
}

# The routed nets whose M1 or M2 wires cross one of CELLS (with a halo in um)
#
# A cell placed on a routed database lands under wires that were routed over
# its free sites, and on M1 and M2 they block its pins: such nets are routed
# again with the new cell's nets.
proc nets_over_cells {block cells halo} {
    set grow [expr {int($halo * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set path_itr [odb::dbWirePathItr]
    set crossing {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set hit 0
        $path_itr begin $wire
        while {!$hit && [$path_itr getNextPath $path]} {
            while {!$hit && [$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} {
                    continue
                }
                foreach rect $boxes {
                    lassign $rect x0 y0 x1 y1
                    if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            lappend crossing $net
        }
    }
    return $crossing
}
