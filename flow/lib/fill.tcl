# fillers go in after routing, as their M1 shapes would stand in the way of
# pin access. each Vt has its own implant, so every flavour in use needs its
# own fillers.
proc insert_fillers {} {
    global flow tech
    set fill_cells {}
    foreach vt $flow(vts) {
        set suffix [dict get {LVT _L RVT _R SLVT _SL} $vt]
        foreach cell $tech(fill) {
            lappend fill_cells [regsub {_L$} $cell $suffix]
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}
