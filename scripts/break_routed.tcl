read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# LONG SCAN NETS
# Each scan_out gate's net gets a spur of 25 round trips of 1 mm from the start of its wire.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set encoder [odb::dbWireEncoder]
set reach [expr {1000 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![string match scan_out_gate_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    $paths begin $wire
    if {![$paths getNextPath $path]} {
        continue
    }
    set x [[$path cget -point] getX]
    set y [[$path cget -point] getY]
    set far [expr {$x + $reach < [$die xMax] ? $x + $reach : $x - $reach}]
    $encoder append $wire
    $encoder newPath [$path cget -layer] ROUTED
    $encoder addPoint $x $y
    for {set trip 0} {$trip < 25} {incr trip} {
        $encoder addPoint $far $y
        $encoder addPoint $x $y
    }
    $encoder end
}
write_db $::env(LONG_ODB)

# WIRE ABOVE METAL5
# One scan_out gate net gets a 10 um piece on TopMetal1.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
    if {![string match scan_out_gate_* [$inst getName]]} {
        continue
    }
    set wire [[[$inst findITerm X] getNet] getWire]
    $paths begin $wire
    $paths getNextPath $path
    set x [[$path cget -point] getX]
    set y [[$path cget -point] getY]
    $encoder append $wire
    $encoder newPath $top_metal ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
    $encoder end
    break
}
write_db $::env(HIGH_ODB)

# NO ROUTING
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_db $::env(UNROUTED_ODB)
