# ============================================================================
# flow_clocks.tcl : clock of a pin as the timer sees it
# ============================================================================

# The clock that reaches a pin, as the timer tags its arrival
proc pin_clock {pin} {
    set vertex [lindex [$pin vertices] 0]
    set name ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name
    }
    $paths finish
    return $name
}
