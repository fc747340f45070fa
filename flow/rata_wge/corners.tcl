# Two-corner stage sessions at the top
#
# The helpers are the partition's. Only the libraries differ: each corner reads
# the partition's own timing view for that corner, which the partition flow
# writes in a session of its own.

source [file dirname [info script]]/../wge_part/corners.tcl

# The macro libraries of one corner: the partition's view of that corner, the
# SRAMs' only (typical) view at both
proc corner_macro_libs {corner} {
    set libs {}
    foreach lib $::platform(ADDITIONAL_LIBS) {
        if {[string match *wge_part_slow.lib $lib]} {
            set lib [string map [list wge_part_slow.lib wge_part_$corner.lib] $lib]
            if {![file exists $lib]} {
                error "corners: the partition has no $corner view ($lib)"
            }
        }
        lappend libs $lib
    }
    return $libs
}

proc open_stage_corners {odb {tree_built 1}} {
    puts "Reading $odb at the slow and fast corners"
    read_db $::build/$odb
    suppress_message STA 1212
    suppress_message STA 1111
    define_corners slow fast
    foreach lib [concat $::platform(WC_NLDM_LIB_FILES) [corner_macro_libs slow]] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::platform(BC_NLDM_LIB_FILES) [corner_macro_libs fast]] {
        read_liberty -corner fast $lib
    }
    set ::clock_tree_built $tree_built
    set_stage_timing
    set_clock_wire_rc
    set_routing_layers -signal $::platform(MIN_ROUTING_LAYER)-$::routing_top_layer
    set_routing_layers -clock $::platform(MIN_CLK_ROUTING_LAYER)-$::routing_top_layer
}
