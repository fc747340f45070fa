# ECO 1 netlist change on the released final database

source [file dirname [info script]]/../scripts/session.tcl
package require json
set released $::env(ECO_START)
puts "Reading $released"
read_db $released
read_slow_liberty
set_stage_timing
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set handle [open $build/cones.json]
set cones [json::json2dict [read $handle]]
close $handle

# Record the released cells
file mkdir $build/reports
set handle [open $build/reports/eco1_start_cells.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $handle [$inst getName]
    }
}
close $handle
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# The database escapes the brackets of bit-blasted names
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the released database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# Scan twin of a synthesised flip-flop, as scan insertion swaps it
proc scan_master {name} {
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive flavour]} {
        error "eco1: $name has no scan twin"
    }
    set master [$::db findMaster SDF${edge}x${drive}_$flavour]
    if {$master eq "NULL"} {
        error "eco1: no master SDF${edge}x${drive}_$flavour"
    }
    return $master
}

# Map the new netlist's nets to the database
# A leaf is a released register, macro or port output, or an added register; every
# other net of the cones is made here.
set leaves [dict get $cones leaves]
set nets [dict create]
set made 0
proc eco_net {name} {
    if {[dict exists $::nets $name]} {
        return [dict get $::nets $name]
    }
    if {[dict exists $::leaves $name]} {
        set leaf [dict get $::leaves $name]
        if {[dict exists $leaf cell]} {
            set net [[find_iterm [find_inst [dict get $leaf cell]] [dict get $leaf pin]] getNet]
            if {$net eq "NULL"} {
                error "eco1: the released [dict get $leaf cell] leaves [dict get $leaf pin] open"
            }
        } elseif {[dict exists $leaf port]} {
            # Read an input port behind its input buffer, as every released load does
            set bterm [$::block findBTerm [dict get $leaf port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco1: no net on port [dict get $leaf port]"
            }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            } elseif {[dict get $leaf port] ni {clk pclk}} {
                error "eco1: port [dict get $leaf port] has no single input buffer to read behind"
            }
        } elseif {[dict exists $leaf added]} {
            set net [odb::dbNet_create $::block "eco1_n[incr ::made]"]
        } else {
            error "eco1: the cones read a constant, which the new netlist should tie: $leaf"
        }
    } else {
        set net [odb::dbNet_create $::block "eco1_n[incr ::made]"]
    }
    dict set ::nets $name $net
    touch $net
    return $net
}

# Disconnect the changed inputs
set old_drivers {}
dict for {cell pins} [dict get $cones changed_pins] {
    set inst [find_inst $cell]
    dict for {pin name} $pins {
        set iterm [find_iterm $inst $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend old_drivers $net
            touch $net
            $iterm disconnect
        }
    }
}
if {[dict size [dict get $cones port_nets]]} {
    error "eco1: output ports changed ([dict keys [dict get $cones port_nets]]); this stage does not rewire ports"
}

# Add the registers under their synthesised names
set added_registers {}
foreach entry [dict get $cones added] {
    set name [dict get $entry cell]
    set inst [odb::dbInst_create $block [scan_master [dict get $entry master]] [db_name $name]]
    dict for {pin net_name} [dict get $entry pins] {
        if {$pin eq "CLK"} {
            continue
        }
        [find_iterm $inst $pin] connect [eco_net $net_name]
    }
    lappend added_registers $inst
}

# Build the cones
set new_cells {}
set index 0
dict for {cell entry} [dict get $cones cone] {
    set master [$db findMaster [dict get $entry master]]
    if {$master eq "NULL"} {
        error "eco1: no master [dict get $entry master]"
    }
    set inst [odb::dbInst_create $block $master "eco1_[incr index]"]
    dict for {pin net_name} [dict get $entry pins] {
        [find_iterm $inst $pin] connect [eco_net $net_name]
    }
    lappend new_cells $inst
}

# Connect the changed inputs to their new cones
dict for {cell pins} [dict get $cones changed_pins] {
    set inst [find_inst $cell]
    dict for {pin name} $pins {
        [find_iterm $inst $pin] connect [eco_net $name]
    }
}
puts "ECO cells: [llength $new_cells] combinational, [llength $added_registers] registers, $made new nets"

# Clock and scan of the added registers
# Each added register takes the clock-tree leaf and scan enable of the released register
# that ECO_NEIGHBOURS gives for its name (prefix, then the released name with the bit),
# and the added registers go into the scan chain ahead of ECO_SCAN_BEFORE.
set neighbours $::env(ECO_NEIGHBOURS)
set chain {}
set neighbour_lines {}
foreach inst $added_registers {
    set name [$inst getName]
    set neighbour ""
    foreach {prefix template} $neighbours {
        if {[string first $prefix $name] == 0} {
            if {[regexp {\[(\d+)\\?\]} $name -> bit]} {
                set template [format $template $bit]
            }
            set neighbour [find_inst $template]
            break
        }
    }
    if {$neighbour eq ""} {
        error "eco1: no neighbour for $name"
    }
    foreach pin {CLK SE} {
        set net [[find_iterm $neighbour $pin] getNet]
        [find_iterm $inst $pin] connect $net
        touch $net
    }
    lappend chain $inst
    lappend neighbour_lines "[$inst getName] [$neighbour getName]"
}
# Each scan link into or out of an added register gets a buffer. The added registers
# sit on other clock leaves than their chain neighbours, and a bare QN-to-SI link
# between leaves showed 45 ps of hold miss at the fast corner.
set successor [find_inst $::env(ECO_SCAN_BEFORE)]
set scan_in [[find_iterm $successor SI] getNet]
set scan_in_name [$scan_in getName]
touch $scan_in
set scan_buffer [$db findMaster $::env(ECO_SCAN_BUFFER)]
if {$scan_buffer eq "NULL"} {
    error "eco1: no master $::env(ECO_SCAN_BUFFER)"
}
set links 0
proc scan_link {from to_iterm} {
    set buffer [odb::dbInst_create $::block $::scan_buffer "eco1_scan_[incr ::links]"]
    [find_iterm $buffer A] connect $from
    set net [odb::dbNet_create $::block "eco1_scan_n$::links"]
    touch $net
    [find_iterm $buffer Y] connect $net
    if {[$to_iterm getNet] ne "NULL"} {
        $to_iterm disconnect
    }
    $to_iterm connect $net
    lappend ::new_cells $buffer
}
set previous $scan_in
set order {}
foreach inst $chain {
    scan_link $previous [find_iterm $inst SI]
    set previous [[find_iterm $inst QN] getNet]
    lappend order [$inst getName]
}
scan_link $previous [find_iterm $successor SI]
touch $previous
puts "Scan: [llength $order] registers ahead of [$successor getName]"

# Sweep the gates that drive nothing now
set removed {}
set work $old_drivers
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks || $driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        continue
    }
    set outputs_used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    set outputs_used 1
                }
            }
        }
    }
    if {$outputs_used} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
            lappend work $input
            touch $input
        }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
}

# Drop the nets left without a driver or a sink
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "Swept [llength $removed] gates and $dropped nets"

set report [open $build/reports/eco1_removed.txt w]
foreach entry [lsort -index 0 $removed] {
    puts $report [join $entry " "]
}
close $report
set report [open $build/reports/eco1_neighbours.txt w]
puts $report [join $neighbour_lines "\n"]
close $report
set report [open $build/reports/eco1_scan_order.txt w]
puts $report "$scan_in_name [join $order " "] [$successor getName]"
close $report

# Write the chain reports with the added registers in place
# A report line is a Tcl list of the chain and the register's name, whose brackets
# are escaped.
set reports [file dirname $released]/reports
set handle [open $reports/3_1_scan_chain_clk.txt]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set position [lsearch -exact -index 1 $lines [string map {\\[ [ \\] ]} [$successor getName]]]
if {$position < 0} {
    error "eco1: [$successor getName] is not in the released clk chain report"
}
set chain_index [lindex $lines $position 0]
set inserted [lmap name $order {list $chain_index $name}]
set lines [linsert $lines $position {*}[lmap entry $inserted {join $entry " "}]]
set handle [open $build/reports/3_1_scan_chain_clk.txt w]
puts $handle [join $lines "\n"]
close $handle
file copy -force $reports/3_1_scan_chain_pclk.txt $build/reports/3_1_scan_chain_pclk.txt
puts "Chain report: [llength $order] registers added to chain $chain_index, [llength $lines] in all"

save_stage 5_1_eco1_netlist.odb
set report [open $build/reports/eco1_touched_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report
