# Reader of the detailed router's violation report (detailed_route -output_drc)
#
# Returns the number of violations and the nets named in their sources, each
# once, in report order. Every line must be a violation, sources, bounding box
# or empty line: any other line stops the caller, so that a changed report
# format is never read as a clean one.

proc drc_report_nets {file} {
    set nets {}
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {^violation type: \S} $line]} {
            incr count
        } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $nets $name] < 0} {
                    lappend nets $name
                }
            }
        } elseif {![regexp {^\s+bbox = \(} $line] && [string trim $line] ne ""} {
            close $report
            error "drc_report: unparsed line in $file: $line"
        }
    }
    close $report
    return [list $count $nets]
}
