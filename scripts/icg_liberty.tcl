# Clock-gate cells that pass the clock in OpenSTA with the scan enable held
#
# The kit's ICG cells time the clock-to-GCLK arc under the condition
# when : "(ENA) + (!ENA * SE)". OpenSTA passes no rising edge through such an
# arc once ENA or SE is held at 1, so in shift mode, where scan_en holds every
# clock gate's SE at 1, each register behind a gate gets no clock: it drops
# out of the mean clock arrival that the SDC's port budgets count from, and
# its paths go untimed. Sign-off times those registers. A top resolved with
# the kit's views took another reference register for rst_n in shift mode at
# the fast corner, and its hold from rst_n read 0.38 ps above sign-off's.
#
# icg_liberty PATH FOLDER returns PATH unchanged unless it is a sequential
# library (its name holds _SEQ_); then it writes a copy without those
# conditions into FOLDER, returns the copy's path, and stops if the copy
# would differ from the kit's view in no line.
proc icg_liberty {path folder} {
    if {![string match *_SEQ_* [file tail $path]]} {
        return $path
    }
    set handle [open $path rb]
    set data [read $handle]
    close $handle
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    set kept {}
    set removed 0
    foreach line [split $data "\n"] {
        if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
            incr removed
            continue
        }
        lappend kept $line
    }
    if {$removed == 0} {
        error "icg_liberty: no clock-gate condition in $path"
    }
    file mkdir $folder
    set copy [file join $folder [regsub {\.gz$} [file tail $path] {}]]
    set handle [open $copy wb]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    return $copy
}
