# Flat timing across both levels

set root $::env(FLAT_ROOT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_build $::env(FLAT_TOP_BUILD)
set part_build $::env(FLAT_PART_BUILD)
set spef [expr {$corner eq "slow" ? "SS.spef" : "FF.spef"}]

# Read one corner's libraries
# The SRAMs and register files have a typical view only, which both corners read.
source $top_build/1_synth.platform.tcl
set top_macros $platform(ADDITIONAL_LIBS)
source $part_build/1_synth.platform.tcl
set libs [expr {$corner eq "slow" ? $platform(WC_NLDM_LIB_FILES) : $platform(BC_NLDM_LIB_FILES)}]
foreach lib [concat $top_macros $platform(ADDITIONAL_LIBS)] {
    if {![string match *wge_part_* [file tail $lib]]} {
        lappend libs $lib
    }
}
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}

# Link both netlists
read_verilog $::env(FLAT_PART_SIGNOFF)/layout/final.v
read_verilog $::env(FLAT_TOP_SIGNOFF)/layout/final.v
link_design rata_wge

# Read sign-off's parasitics of the top and of each partition instance
read_spef $::env(FLAT_TOP_SIGNOFF)/parasitics/$spef
set instances [get_cells -filter "ref_name == wge_part" *]
if {[llength $instances] != 8} {
    puts "flat_timing: FAILED: [llength $instances] partition instances, 8 expected"
    exit 1
}
foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(FLAT_PART_SIGNOFF)/parasitics/$spef
}

# Read the top's constraints and the partition's macro derates
set ::clock_tree_built 1
read_sdc $root/constraints/rata_wge_$mode.sdc
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# Hold the scan flip-flops' scan enables at their pins in shift mode
# The shift SDC holds scan_en at 1 at its port. An ICG cell whose SE is held at 1
# passes no rising edge in OpenSTA, so every register behind a clock gate then had
# no timed path: 1,534 scan inputs of the partition alone were unconstrained, and
# the worst hold among them read 6.3 ps below the rest. sta releases the port
# here and holds each scan flip-flop's SE pin at 1 instead (the value the port
# gives it), so that only the clock gates' SE pins, which take scan_en as data,
# stay free. FLAT_SHIFT_PORT_CASE=1 keeps the SDC's port constant, to show the
# check on unconstrained register pins below failing.
set port_case [expr {[info exists ::env(FLAT_SHIFT_PORT_CASE)] && $::env(FLAT_SHIFT_PORT_CASE)}]
if {$mode eq "shift" && !$port_case} {
    unset_case_analysis [get_ports scan_en]
    set held 0
    set gates 0
    foreach pin [get_pins -hierarchical */SE] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match SDFH* $cell]} {
            set_case_analysis 1 $pin
            incr held
        } elseif {[string match ICG* $cell]} {
            incr gates
        } else {
            puts "flat_timing: FAILED: SE pin of an unknown cell $cell: [get_full_name $pin]"
            exit 1
        }
    }
    puts "flat_timing: scan_en held at 1 on $held scan flip-flops, free on $gates clock gates"
}

# Check that every register's active data pin is timed
# In shift mode that is each scan flip-flop's SI, in functional mode its D.
set data_pin [expr {$mode eq "shift" ? "SI" : "D"}]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set untimed 0
set others 0
foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] eq ""} {
        puts "flat_timing: FAILED: unread line in the unconstrained endpoints: $line"
        exit 1
    }
    if {$pin ne "" && [get_property $pin lib_pin_name] eq $data_pin
            && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr untimed
        if {$untimed <= 10} {
            puts "flat_timing: untimed register pin $name"
        }
    } else {
        incr others
    }
}
puts "flat_timing: untimed register $data_pin pins $untimed, other unconstrained endpoints $others"

# Check that every net has parasitics
# sta counts the drivers whose nets have no parasitics, and lists them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "flat_timing: FAILED: no annotation count in the report"
    exit 1
}
# A tie cell's constant and a driver whose net has no load need no parasitics; every
# other unannotated driver counts as missing.
set counted [expr {$missing + $partial}]
set missing 0
set constant 0
set unloaded 0
# Drivers stand one space in, and the loads that a partly annotated driver lacks two.
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        if {[regexp {^(Found|  \S|$)} $line]} {
            continue
        }
        puts "flat_timing: FAILED: unread line in the annotation report: $line"
        exit 1
    }
    set is_port 0
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
        set is_port 1
    }
    if {$pin eq ""} {
        puts "flat_timing: FAILED: unannotated driver $name is neither a pin nor a port"
        exit 1
    }
    if {$is_port} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {!$is_port && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr constant
    } elseif {[llength $loads] == 0} {
        incr unloaded
    } else {
        incr missing
        if {$missing <= 20} {
            puts "flat_timing: no parasitics on the net of $name"
        }
    }
}
if {$constant + $unloaded + $missing != $counted} {
    puts "flat_timing: FAILED: read $counted unannotated drivers, sorted [expr {$constant + $unloaded + $missing}]"
    exit 1
}
puts "flat_timing: unannotated drivers: $constant tie cells, $unloaded without loads, $missing counted as missing"

# Report the worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# Report the worst hold inside a partition
set inside ""
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[regexp {^u_part\d/} $start] && [regexp {^u_part\d/} $end]} {
        set inside [get_property $path slack]
        puts "worst hold inside a partition: $start to $end"
        break
    }
}
# Check slew against the cell libraries' limits across both levels
# Sign-off's electrical check reads each partition through its timing view, whose
# pins carry no slew limit, so a slow edge into a partition shows only here, at the
# partition's own cells behind the pin.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slews 0
set worst_slew ""
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
        incr slews
        if {$slews <= 20} {
            puts "flat_timing: slew $slew ps over the $limit ps limit at $pin"
        }
        if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
            set worst_slew [list $slew $pin]
        }
    } elseif {[regexp {VIOLATED} $line]} {
        puts "flat_timing: FAILED: unread line in the slew report: $line"
        exit 1
    }
}
puts [format "flat_timing: %s %s setup %.1f ps, hold %.1f ps, hold inside a partition %s ps, unannotated nets %d, untimed register pins %d, slew violations %d%s" \
    $mode $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}] \
    [expr {$inside eq "" ? "none" : [format %.1f [expr {$inside}]]}] $missing $untimed $slews \
    [expr {$slews ? " (worst [lindex $worst_slew 0] ps at [lindex $worst_slew 1])" : ""}]]
