# Clock-gate views for OpenSTA in shift mode

# A copy of a sequential view without the clock gates' condition
# OpenSTA passes no rising edge through an ICG whose clock arc has
# when : "(ENA) + (!ENA * SE)" once SE is held at 1, as scan_en holds it in
# shift mode, so the registers behind the gates lose their clock. Other views
# come back unchanged, and a sequential view without the condition stops it.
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
