# routed length in database units, summed over the centre lines of the
# wire's paths. dbWire getLength comes back to Tcl as a SWIG pointer, and
# dbWire length counts entries.
proc routed_length {wire} {
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $walker begin $wire
    set total 0
    while {[$walker getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$walker getNextShape $shape]} {
            set point [$shape cget -point]
            set total [expr {$total + abs([$point getX] - $x) + abs([$point getY] - $y)}]
            set x [$point getX]
            set y [$point getY]
        }
    }
    return $total
}
