source flow/common.tcl
source flow/eco_common.tcl

foreach name {METAL_ECO_INPUT METAL_ECO_OUT ECO_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "metal_eco: $name is not set"
    }
}
foreach name {METAL_ECO_INPUT ECO_FILE} {
    if {![file exists $::env($name)]} {
        error "metal_eco: $::env($name) does not exist"
    }
}
set out $::env(METAL_ECO_OUT)
file mkdir $out
set stop [expr {[info exists ::env(METAL_ECO_STOP)] ? $::env(METAL_ECO_STOP) : ""}]
if {$stop ni {"" global edits}} {
    error "metal_eco: METAL_ECO_STOP is '$stop', not global or edits"
}

read_db $::env(METAL_ECO_INPUT)
set block [ord::get_db_block]

# CELLS BEFORE
# Every instance with its master, place, orientation and status. A metal-only change keeps all of them, so the
# base layers (Activ, GatPoly and the cell layouts) stay as they are.
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}

proc compare_cells {before when} {
    set after [cell_state]
    set problems [list]
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend problems "$name removed"
        } elseif {[dict get $after $name] ne $state} {
            lappend problems "$name changed from {$state} to {[dict get $after $name]}"
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend problems "$name added ([lindex $state 0])"
        }
    }
    if {[llength $problems]} {
        error "metal_eco: [llength $problems] cells added, removed, moved or resized $when, first: [lrange $problems 0 4]"
    }
}
set cells_before [cell_state]

# EDITS
# The ECO file is Tcl with three edits, each on an existing pin:
#   connect SPARE PIN NET    a spare's input joins NET and leaves its tie
#   drive SPARE PIN NET      a spare's output drives NET, which is made if it does not exist and may have no driver
#   move_load CELL PIN NET   any cell's input leaves its net for NET
# Every net that loses or gains a pin is routed again.
set touched [dict create]
set edits [list]

proc is_spare {inst} {
    return [expr {[regexp {^spare_[0-9]+_[0-9]+_[a-z]+[0-9]+$} [$inst getName]]}]
}

proc edit_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "metal_eco: $inst_name has no signal pin $pin_name"
    }
    return $iterm
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $name"
    }
    return $net
}

# The spares' tie nets stay dont_touch in the final database (flow/finish.tcl clears only the cells), and odb
# refuses to connect or disconnect a pin of a dont_touch cell or net (ODB-0369 to ODB-0373). The flags are cleared
# for the edit and set again after it.
proc move_pin {iterm net edit} {
    global touched edits
    set old [$iterm getNet]
    set held [list]
    foreach object [list [$iterm getInst] $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    dict set touched [$net getName] 1
    lappend edits "$edit (was [expr {$old eq "NULL" ? "open" : [$old getName]}])"
}

proc connect {spare pin net} {
    set iterm [edit_pin $spare $pin]
    if {![is_spare [$iterm getInst]]} {
        error "metal_eco: connect names $spare, which is no spare cell"
    }
    if {![$iterm isInputSignal]} {
        error "metal_eco: connect names $spare/$pin, which is no input"
    }
    move_pin $iterm [find_net $net] "connect $spare/$pin to $net"
}

proc drive {spare pin net_name} {
    set iterm [edit_pin $spare $pin]
    if {![is_spare [$iterm getInst]]} {
        error "metal_eco: drive names $spare, which is no spare cell"
    }
    if {![$iterm isOutputSignal]} {
        error "metal_eco: drive names $spare/$pin, which is no output"
    }
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $net_name]
    } elseif {[$net getFirstOutput] ne "NULL"} {
        error "metal_eco: $net_name is driven by [[[$net getFirstOutput] getInst] getName] already"
    }
    move_pin $iterm $net "drive $net_name from $spare/$pin"
}

proc move_load {cell pin net} {
    set iterm [edit_pin $cell $pin]
    if {![$iterm isInputSignal]} {
        error "metal_eco: move_load names $cell/$pin, which is no input"
    }
    move_pin $iterm [find_net $net] "move $cell/$pin to $net"
}

# Routing settings of the route stage (flow/route.tcl)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

set start [clock seconds]
global_route -start_incremental
source $::env(ECO_FILE)
if {![llength $edits]} {
    error "metal_eco: $::env(ECO_FILE) makes no edit"
}
compare_cells $cells_before "by the edits"

# Each touched net needs exactly one driver once it has loads.
set pins_after [dict create]
foreach name [dict keys $touched] {
    set net [find_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
        incr loads [$iterm isInputSignal]
    }
    set drivers [expr {$drivers + [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]}]
    set loads [expr {$loads + [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]}]
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        error "metal_eco: net $name has $drivers drivers and $loads loads after the edits"
    }
    dict set pins_after $name [net_pins $net]
}
if {$stop eq "edits"} {
    puts "metal_eco: [llength $edits] edits on [dict size $touched] nets checked, stopped before routing"
    exit
}

# ROUTING
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
write_guides $out/metal_eco.guide
set unguided [lmap net [unguided_nets] {$net getName}]
if {[llength $unguided]} {
    error "metal_eco: [llength $unguided] open nets have no guides, first [lrange $unguided 0 4]"
}
set global_s [expr {[clock seconds] - $start}]

# Nets that keep their wires lose their guides, so that the router takes their wires as they are
# (flow/eco_common.tcl).
set kept [keep_routed_nets]
# The router can leave markers beside the new wires on nets that it may not move. Those nets, and the nets within
# a few um, lose their wires and are routed again, as the ECO rounds do (flow/eco.tcl).
set markers "not run"
set passes [list]
set drc $out/metal_eco_drc.rpt
if {$stop ne "global"} {
    set start [clock seconds]
    detailed_route -output_drc $drc -droute_end_iter 24 -verbose 1
    for {set pass 1} {$pass <= 3 && [count_markers $drc] > 0} {incr pass} {
        set markers [count_markers $drc]
        set destroyed [clear_near_markers $drc [expr {2.0 * $pass}]]
        lappend passes "route pass $pass: $markers markers, $destroyed nets within [expr {2 * $pass}] um routed again"
        if {!$destroyed} {
            break
        }
        restore_guides $out/metal_eco.guide
        keep_routed_nets
        detailed_route -output_drc $drc -droute_end_iter 24 -verbose 1
    }
    set markers [count_markers $drc]
    set detailed_s [expr {[clock seconds] - $start}]
    restore_guides $out/metal_eco.guide
}
compare_cells $cells_before "by routing"

# REPORT
set report [open $out/metal_eco.rpt w]
puts $report "input $::env(METAL_ECO_INPUT)"
puts $report "eco_file $::env(ECO_FILE)"
foreach edit $edits {
    puts $report "edit $edit"
}
puts $report "cells [dict size $cells_before], none added, removed, moved or resized"
puts $report "kept_nets $kept"
puts $report "global_route_s $global_s"
# Wire length from the shapes of a net's wire, vias left out.
proc wire_length {net} {
    if {[$net getWire] eq "NULL"} {
        return "no wire"
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set length 0
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                incr length [expr {max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    return [format "%.1f um" [microns $length]]
}
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    puts $report "net $name pins [llength [dict get $pins_after $name]] wire [wire_length $net]: [dict get $pins_after $name]"
}
if {$stop eq "global"} {
    puts $report "detailed_route not run (METAL_ECO_STOP=global)"
} else {
    puts $report "detailed_route_s $detailed_s"
    foreach line $passes {
        puts $report $line
    }
    puts $report "router_violations $markers"
    set open [lmap net [open_nets] {$net getName}]
    puts $report "open_nets [llength $open] [lrange $open 0 9]"
}
close $report

write_db $out/final.odb
if {$stop eq ""} {
    write_def $out/final.def
    if {[llength $open] || $markers > 0} {
        error "metal_eco: [llength $open] open nets and $markers router violations left (metal_eco.rpt)"
    }
}
puts "metal_eco: [llength $edits] edits on [dict size $touched] nets, $markers router violations"
