# SETUP GUARD FOR HOLD REPAIR
# repair_timing -hold walks a hold path from its start and puts the delay cell on the first net whose setup slack
# allows it, with all of that net's hold-failing loads behind it. A one-corner fast session sees fast setup only,
# where every path has about 4 ns to spare, so the cell went on the launching register's own net: in pnr9
# hold27836 (sg13g2_dlygate4sd3_1, 0.65 ns at slow) sat on u_core.rec_data[433]'s whole functional fanout, ahead
# of the buffer that also fed setup-critical logic, and the worst four setup endpoints at slow passed through it
# or through hold27060 (-0.16 ns at sign-off with the kit's Liberty). The guard marks every net whose setup slack
# at the slow corner is under HOLD_SETUP_GUARD as untouchable while hold is repaired, so that the delay goes on a
# later net of the path, on the branch that needs it; a second pass without the guard repairs what the first left.
# HOLD_SETUP_GUARD = 0.8 ns is the slow delay of that cell with pnr9's loss of setup from the tree stage to
# sign-off (0.12 ns) on top.

# Names of the nets whose driver's worst setup slack is under threshold (ns), in the current session.
proc setup_guard_nets {threshold} {
    set guarded [list]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack ne "" && $slack < $threshold} {
            lappend guarded [$net getName]
        }
    }
    return $guarded
}

proc write_setup_guard {file names} {
    set channel [open $file w]
    puts $channel [join $names \n]
    close $channel
}

proc read_setup_guard {file} {
    if {![file exists $file]} {
        error "read_setup_guard: $file is missing"
    }
    set channel [open $file r]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

proc hold_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Hold repair with the guard on the named nets, then without it. Nets that no longer exist are passed over; a net
# marked untouchable before the call keeps its mark. Returns {guarded_nets cells_in_guarded_pass cells_after}.
proc guarded_hold_repair {names args} {
    set block [ord::get_db_block]
    set marked [list]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend marked $net
        }
    }
    set start [hold_cell_count]
    repair_timing -hold {*}$args
    set guarded_cells [expr {[hold_cell_count] - $start}]
    foreach net $marked {
        $net setDoNotTouch 0
    }
    repair_timing -hold {*}$args
    return [list [llength $marked] $guarded_cells [expr {[hold_cell_count] - $start - $guarded_cells}]]
}
