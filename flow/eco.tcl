source flow/common.tcl
source flow/corners.tcl
source flow/regions.tcl
source flow/eco_common.tcl
source flow/hold_guard.tcl

# SCENES
# One scene for each mode and corner that the repair must see: the flow's functional constraints and the shift
# and capture modes, each at slow and fast. Each scene reads its SDC into a mode of its own, so that a generated
# clock takes the latency of its own corner; with the corners sharing one mode the fast corner got the slow
# corner's source latency, and the crossings between clk_core and clk_half could only be judged one corner a
# session. The test modes time every clock as one group, so the scan hops get their hold checks here too.
set ::clock_tree_built 1
set scene_libs [dict create]
foreach corner {slow fast} {
    set known [list]
    foreach lib [get_libs *] {
        lappend known [get_full_name $lib]
    }
    read_corner_libs $corner
    set libs [list]
    foreach lib [get_libs *] {
        if {[get_full_name $lib] ni $known} {
            lappend libs [get_full_name $lib]
        }
    }
    dict set scene_libs $corner $libs
}
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set round $::env(ECO_ROUND)
read_db $stage_dir/$input.odb
set eco_scenes [list]
foreach mode_sdc [list $::env(FLOW_SDC) flow/sdc/shift.sdc flow/sdc/capture.sdc] {
    set mode [file rootname [file tail $mode_sdc]]
    foreach corner {slow fast} {
        lappend eco_scenes [list ${mode}_$corner ${mode}_$corner $corner $mode_sdc]
    }
}
# The scene defined last sets the mode that clock queries read (set_mode left it unchanged), so the flow's slow
# scene, the first, comes last.
foreach scene [lreverse $eco_scenes] {
    lassign $scene name mode corner mode_sdc
    read_sdc -mode $mode $mode_sdc
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set report [open $stage_dir/[expr {[string is integer $round] ? "eco_round$round" : ($round eq "report" ? "eco" : "eco_$round")}].rpt w]

# EXTRACTED WIRES
# The input's wires are extracted in a session of their own (flow/extract.tcl). Extraction reorders each net's
# wire in the database, and the router could not read the reordered wires back: an incremental route after it
# stopped with DRT-1010 (a non-orthogonal wire on out_data_c2p[7]), or found 411,538 markers in its first pass
# where the same route without it found 2 (trials eco1, drt/t2 and drt/t3).
# Each corner's scenes read the extraction at that corner's capacitance, as sign-off does (flow/corners.tcl).
foreach corner {slow fast} {
    read_corner_spef $stage_dir/$input.spef $corner -name routed_$corner
}
foreach scene [lreverse $eco_scenes] {
    lassign $scene name mode corner mode_sdc
    define_scene $name -mode $mode -liberty [dict get $scene_libs $corner] -spef routed_$corner
}
# The wire RC of the estimates is kept per scene: set before the scenes, it left them without it, and the repair
# stopped on an assertion in est::ParasiticsResistance.
source $::env(PLATFORM_DIR)/setRC.tcl
# A net that the repair changes loses its extracted parasitics. With no estimate source set, such a net had no
# wire at all: a buffer inserted on the test_mode pad's 0.44 pF net saw 0 fF (probe on pnr8's first route), so
# the repair worked on ideal wires for every net that it touched, and in pnr7 the round's route cost 0.86 ns of
# the setup that its repair had reached. Changed nets now get placement estimates; every other net keeps its
# extraction.
est::set_parasitics_src placement

# SRAM CLOCK LEAD
# The tree stage sets each SRAM's clock SRAM_CLOCK_EARLY ahead of the mean register arrival, on estimated wires.
# Routed, the register tree came out 0.47 ns earlier while the SRAM delay chains, which are mostly cells, kept
# their delay, and the leads spread from 0.04 to 0.71 ns (pnr6). Here each SRAM's chain is retuned on the first
# route's extracted wires by a change of master along a ladder of delays, one step at a time, while each step
# brings the lead closer to its target. The mean counts the rising-edge clk_core flops, less the clk_half ones
# and the macros, as the routed check does, in the flow's slow scene, whose mode the clock queries read.
proc clk_core_mean {} {
    set half [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk_half] {
        dict set half [get_full_name $pin] 1
    }
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk_core] {
        if {[dict exists $half [get_full_name $pin]] || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count || ![llength $half]} {
        error "clk_core_mean: no clk_core or clk_half flops in the mode [sta::cmd_mode_name]"
    }
    return [expr {$total / $count}]
}

proc balance_sram_clocks {report} {
    set ladder {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set early $::env(SRAM_CLOCK_EARLY)
    set mean [clk_core_mean]
    puts $report [format "clk_core mean %.3f ns, SRAM target lead %.2f ns" $mean $early]
    set swaps 0
    foreach macro [insts_of RM_IHPSG13_2P_*] {
        set pin [get_pins [$macro getName]/B_CLK]
        # The chain: the balance cells between the macro's clock pins and the tree's leaf, less the one that
        # drives the four pins.
        set chain [list]
        set net [[$macro findITerm B_CLK] getNet]
        set first 1
        while {[$net getFirstOutput] ne "NULL"} {
            set cell [[$net getFirstOutput] getInst]
            if {![string match clock_balance_* [$cell getName]]} {
                break
            }
            if {!$first && [lsearch $ladder [[$cell getMaster] getName]] >= 0} {
                lappend chain $cell
            }
            set first 0
            set net [[$cell findITerm A] getNet]
        }
        set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
        set start $lead
        for {set step 0} {$step < 12 && abs($lead - $early) > 0.08} {incr step} {
            # Too late: the slowest cell steps down. Too early: the fastest steps up.
            set pick ""
            foreach cell $chain {
                set rung [lsearch $ladder [[$cell getMaster] getName]]
                if {$lead < $early && $rung > 0 && ($pick eq "" || $rung > [lindex $pick 1])} {
                    set pick [list $cell $rung]
                } elseif {$lead > $early && $rung < [llength $ladder] - 1 && ($pick eq "" || $rung < [lindex $pick 1])} {
                    set pick [list $cell $rung]
                }
            }
            if {$pick eq ""} {
                break
            }
            lassign $pick cell rung
            set old [lindex $ladder $rung]
            set new [lindex $ladder [expr {$lead < $early ? $rung - 1 : $rung + 1}]]
            set touch [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            replace_cell [$cell getName] $new
            set moved [expr {$mean - [get_property $pin arrival_max_rise]}]
            if {abs($moved - $early) >= abs($lead - $early)} {
                replace_cell [$cell getName] $old
                $cell setDoNotTouch $touch
                break
            }
            $cell setDoNotTouch $touch
            set lead $moved
            incr swaps
        }
        puts $report [format "%-42s lead %.3f -> %.3f ns" [$macro getName] $start $lead]
    }
    return $swaps
}

proc report_scenes {report} {
    foreach scene $::eco_scenes {
        set found [sta::find_scene [lindex $scene 0]]
        foreach side {max min} {
            puts $report [format "%s %s wns %.3f tns %.3f" [lindex $scene 0] $side \
                [expr {[sta::worst_slack_scene $found $side] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $found $side] * 1e9}]]
        }
    }
}

proc worst_of {side} {
    set worst 1.0
    foreach scene $::eco_scenes {
        set slack [sta::worst_slack_scene [sta::find_scene [lindex $scene 0]] $side]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}





# The router takes a kept wire as it is, so a kept wire over a new or moved cell's pins blocks them: the first
# trial's route stalled at 157 markers, most of them Metal2 shorts (eco2). Every net with a Metal2 wire or a via
# within 0.5 um of such a cell is routed again too.
proc clear_over_changed {insts} {
    set bin [dbu 20]
    set margin [dbu 0.5]
    set boxes [dict create]
    foreach inst $insts {
        set b [$inst getBBox]
        set box [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] [expr {[$b xMax] + $margin}] \
            [expr {[$b yMax] + $margin}]]
        for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
            for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
                dict lappend boxes $i,$j $box
            }
        }
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        $itr begin [$net getWire]
        set hit 0
        while {!$hit && [$itr getNextPath $path]} {
            while {!$hit && [$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia] && [[$shape getTechLayer] getName] ne "Metal2"} {
                    continue
                }
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                for {set i [expr {$x1 / $bin}]} {!$hit && $i <= $x2 / $bin} {incr i} {
                    for {set j [expr {$y1 / $bin}]} {!$hit && $j <= $y2 / $bin} {incr j} {
                        if {![dict exists $boxes $i,$j]} {
                            continue
                        }
                        foreach box [dict get $boxes $i,$j] {
                            lassign $box bx1 by1 bx2 by2
                            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# The buffers that repair_design adds for fanout and capacitance see no wire on their new nets (EST-0027), so it
# gives them sg13g2_buf_1: in pnr6 and in the first round of trial eco2, such buffers drove 200 to 650 fF once
# routed, and made the worst setup path (u_fold_b23's fold loop). Each new buffer is sized here, up only, for its
# net's half-perimeter at 0.2 fF/um (setRC's signal wire has 0.173) and 3 fF a pin.
proc size_new_buffers {before} {
    set insts [lindex $before 0]
    set ladder {sg13g2_buf_1 40 sg13g2_buf_2 80 sg13g2_buf_4 160 sg13g2_buf_8 320 sg13g2_buf_16 1e9}
    set masters [dict keys $ladder]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $insts [$inst getName]] || [lsearch $masters $master] < 0} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set xs [list]
        set ys [list]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        set hpwl [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set load [expr {0.2 * $hpwl + 3.0 * ([llength $xs] - 1)}]
        foreach {cell limit} $ladder {
            if {$load <= $limit} {
                break
            }
        }
        if {[lsearch $masters $cell] > [lsearch $masters $master]} {
            replace_cell [$inst getName] $cell
            incr resized
        }
    }
    return $resized
}

# Legalize with every unchanged instance locked, so that only the new and resized cells move.
proc place_changed {before} {
    set insts [lindex $before 0]
    set locked [list]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $insts $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lrange [dict get $insts $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {1000 200}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect
}




# DETOURS
# The repair times each changed net on a placement estimate, which knows no detour, and the round's incremental
# global route sends some of those nets round gcells that the kept wires fill: in pnr16-eco2's first round
# _29978_ (133.8 um of pin half-perimeter) got 633.6 um of guides and the same length of wire, and the worst
# extracted path ran through it (runs/pnr19.rst). A guide's length is its box's long side less its short one,
# which came within 15 um of the routed length on the nets read. Each net to be routed whose guides run over
# twice its half-perimeter plus 50 um is counted, with the worst one named.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] < 2} {
            continue
        }
        set box [$guide getBox]
        set length [expr {$length + abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin]))}]
    }
    return [microns $length]
}

proc detour_report {} {
    set count 0
    set extra 0.0
    set worst ""
    foreach net [open_nets] {
        set xs [list]
        set ys [list]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set hpwl [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set length [guide_length $net]
        if {$length > 2.0 * $hpwl + 50.0} {
            incr count
            set extra [expr {$extra + $length - $hpwl}]
            if {$worst eq "" || $length - $hpwl > [lindex $worst 2] - [lindex $worst 1]} {
                set worst [list [$net getName] $hpwl $length]
            }
        }
    }
    if {!$count} {
        return "detoured_nets 0"
    }
    return [format "detoured_nets %d over_half_perimeter_um %.0f worst %s %.1f um in guides %.1f um" $count $extra \
        {*}$worst]
}

# Detailed route of the nets without wires. The router cannot move a kept wire, so where it ends with markers,
# every net within 2, 4 and then 6 um of them loses its wires and gets its guides back, and the route runs again.
# In pnr9 three passes over the marked nets alone left the same 4 Metal2 spacing markers, which clearing within
# 2 um then routed away in the mend stage.
proc route_changed {output report} {
    global stage_dir
    set drc $stage_dir/${output}_drc.rpt
    detailed_route -output_drc $drc -droute_end_iter 24 -verbose 1
    for {set pass 1} {$pass <= 3 && [count_markers $drc] > 0} {incr pass} {
        set destroyed [clear_near_markers $drc [expr {2.0 * $pass}]]
        puts $report "route pass $pass: [count_markers $drc] markers, $destroyed nets within [expr {2 * $pass}] um routed again"
        flush $report
        if {!$destroyed} {
            break
        }
        restore_guides $stage_dir/${output}.guide
        keep_routed_nets
        detailed_route -output_drc $drc -droute_end_iter 24 -verbose 1
    }
}


# A session with ECO_ROUND=report only reports the extracted result.
if {$round eq "report"} {
    puts $report "after eco"
    report_scenes $report
    puts $report "slew_and_capacitance_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
    close $report
    exit
}

# PAD OUTPUTS
# An input pad's p2c pin drives its net straight into the core where nothing buffers it: place's buffer_ports
# passes over inputs under case analysis, and the estimates give a net on a pad no wire. The test_mode pad drove
# 0.44 pF across the die, 1.318 ns of slew at slow against the pad view's 1.2 ns (pnr8's first route; 1.424 ns
# at sign-off in pnr7). Each input pad whose p2c slew is over 0.9 ns in the flow's slow scene gets a buffer at
# its pin, which legalization puts on the closest free site, and the repair then sees the buffer's net.
proc buffer_pad_outputs {report} {
    set inserted 0
    foreach pad [insts_of sg13g2_IOPadIn] {
        set iterm [$pad findITerm p2c]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slew [get_property [get_pins [$pad getName]/p2c] slew_max]
        if {$slew <= 0.9} {
            continue
        }
        set net [$iterm getNet]
        set name [$pad getName]_p2c_buffer
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name $name -net_name ${name}_net
        puts $report [format "%s/p2c slew %.3f ns: buffer inserted" [$pad getName] $slew]
        incr inserted
    }
    return $inserted
}

# FANOUT
# The diodes that the route stage puts beside the SRAMs' inputs and the gates they drive count as loads for
# repair_design, which then split 42 nets of pnr8's first route for fanout, none of them over 8 without the
# diodes; sign-off leaves antenna diodes out of the fanout limit. A fanout buffer of such a split drove net27887
# across about 1.1 x 1.1 mm in pnr7, which broke the antenna rule at 648.5. On each net over 8 loads only with
# its diodes, the diodes are taken off for repair_design, each with the closest other load, the gate that it
# guards, and each goes back afterwards onto the net that this load is on then.
proc detach_diodes {} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set pairs [list]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set diodes [list]
        set others [list]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {[[$iterm getInst] getMaster] eq $diode} {
                    lappend diodes $iterm
                } else {
                    lappend others $iterm
                }
            }
        }
        if {![llength $diodes] || ![llength $others] || [llength $diodes] + [llength $others] <= 8
            || [llength $others] > 8} {
            continue
        }
        foreach iterm $diodes {
            set box [$iterm getBBox]
            set best ""
            foreach other $others {
                set obox [$other getBBox]
                set distance [expr {abs([$box xCenter] - [$obox xCenter]) + abs([$box yCenter] - [$obox yCenter])}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $other $distance]
                }
            }
            lappend pairs [list $iterm [lindex $best 0]]
            $iterm disconnect
        }
    }
    return $pairs
}

proc attach_diodes {pairs} {
    foreach pair $pairs {
        lassign $pair iterm guarded
        $iterm connect [$guarded getNet]
    }
}

# CAPACITANCE ON DETOURED NETS
# repair_design judges a net by its Steiner estimate. A routed net that detours round the macros carries more:
# place23584 (sg13g2_buf_1) drove 0.35 pF into two loads 0.34 and 1.03 mm away on the first ECO trial of pnr8, and
# u_fold_b11's sample_s5[8] flop 0.33 pF, against 0.3 pF, and repair_design counted both among 11 nets that it
# repaired with no buffer and no resize. Each driver still over its limit in the flow's slow scene, read at
# sign-off's slow capacitance (flow/corners.tcl), gets a
# sg13g2_buf_4 that takes its far loads, those over half the farthest load's distance from the driver, so that
# each side carries part of the wire.
set cap_splits 0
proc split_over_capacitance {report {resize_first 0}} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -scenes flow_slow
    set text [sta::redirect_string_end]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set split 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name cap]} {
            continue
        }
        # The report prints names as they are. The instance part of a pattern needs its brackets escaped, as odb's
        # names have them, while a macro's bus pin keeps its index as it is (an escaped B_DOUT[0] matched nothing
        # and stopped a round).
        set cut [string last / $name]
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]/[string range $name [expr {$cut + 1}] end]]
        if {$pin eq ""} {
            error "split_over_capacitance: no pin $name"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [$iterm getBBox]
        set loads [list]
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getMaster] ne $diode} {
                set box [$load getBBox]
                set distance [expr {abs([$box xCenter] - [$driver xCenter]) + abs([$box yCenter] - [$driver yCenter])}]
                lappend loads [list $load $distance]
            }
        }
        if {![llength $loads]} {
            puts $report "$name $cap pF: drives a port only, not split"
            continue
        }
        set loads [lsort -real -index 1 $loads]
        set farthest [lindex $loads end 1]
        set far [list]
        foreach entry $loads {
            if {[lindex $entry 1] > $farthest / 2.0} {
                lappend far [lindex $entry 0]
            }
        }
        # Every load far: a buffer would leave the long wire on the driver. The driver goes one size up instead,
        # to the _2 cell of its kind, whose limit is twice the _1 cell's (0.6 against 0.3 pF at slow): place23553
        # (sg13g2_buf_1) drove 0.33 pF so in the probe of this change on pnr8's first route, and 306.6 fF at
        # pnr8b's sign-off. The capacitance round resizes first, since its own route can lengthen the net again.
        set master [[[$iterm getInst] getMaster] getName]
        set larger ""
        if {[regexp {^(sg13g2_\w+)_1$} $master -> kind] && [[ord::get_db] findMaster ${kind}_2] ne ""} {
            set larger ${kind}_2
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $larger]} {
                    set larger ""
                }
            }
        }
        if {$larger ne "" && ($resize_first || [llength $far] == [llength $loads])} {
            replace_cell [get_cells -of_objects $pin] $larger
            puts $report "$name $cap pF: $master resized to $larger"
            incr split
            continue
        }
        if {[llength $far] == [llength $loads]} {
            puts $report "$name $cap pF: every load is far, $master has no larger size, not split"
            continue
        }
        # Several far loads: the buffer goes to the one closest to the driver. A single far load: to the near load
        # closest to it, where the wire branches, so that the buffer takes the long stretch.
        set anchor [[lindex $far 0] getBBox]
        if {[llength $far] == 1} {
            set best ""
            foreach entry $loads {
                set box [[lindex $entry 0] getBBox]
                if {[lindex $entry 0] eq [lindex $far 0]} {
                    continue
                }
                set gap [expr {abs([$box xCenter] - [$anchor xCenter]) + abs([$box yCenter] - [$anchor yCenter])}]
                if {$best eq "" || $gap < [lindex $best 1]} {
                    set best [list $box $gap]
                }
            }
            set anchor [lindex $best 0]
        }
        set names [lmap load $far {set _ [[$load getInst] getName]/[[$load getMTerm] getName]}]
        set buffer cap_split_$::cap_splits
        incr ::cap_splits
        # Each pin is looked up alone: passed as one list, a name with an escaped bus index gains a second
        # backslash and matches nothing, and insert_buffer then gets no load (RSZ-3015, pnr14 and pnr15).
        set pins [lmap pin_name $names {get_pins $pin_name}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location \
            [list [microns [$anchor xCenter]] [microns [$anchor yCenter]]] -buffer_name $buffer -net_name ${buffer}_net
        puts $report "$name $cap pF: [llength $far] of [llength $loads] loads moved to $buffer"
        incr split
    }
    return $split
}

# REBUFFER CHAINS
# Setup repair can string dozens of buffers in series on one path and leave it failing: in the first trial of
# pnr8's round, 60 sg13g2_buf_1 rebuffer cells in one chain ahead of u_core.rec_data[483] gave -1.42 ns once routed,
# where every other endpoint was within 0.03 ns. Each chain of at least MIN new rebuffer cells, each driving only
# the next, is removed, and the repair goes on by sizing and pin swaps alone.
proc remove_rebuffer_chains {before min} {
    set insts [lindex $before 0]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set next [dict create]
    set has_previous [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name] || [dict exists $insts $name]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set loads [list]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1} {
            set load [lindex $loads 0]
            if {[string match rebuffer* [$load getName]] && ![dict exists $insts [$load getName]]} {
                dict set next $name [$load getName]
                dict set has_previous [$load getName] 1
            }
        }
    }
    set removed [list]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $next $name] || [dict exists $has_previous $name]} {
            continue
        }
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $min} {
            lappend removed {*}$chain
        }
    }
    # remove_buffers with no argument strips every buffer in the design, the clock tree too.
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    return [llength $removed]
}

# CAPTURE CLOCK PUSH
# repair_timing stops short on a few long paths: in the second round of trial eco3 it changed 27 instances and
# left u_post_corr lane 0's carry_q at -0.014 ns, a 30-stage path from broadcast_word_q, and in pnr10 23
# u_fold_a11 write1_data_q endpoints stayed at -0.129 ns (runs/pnr10.rst). Where a register's data input stays
# under the margin after the repair, its clock pin gets a buffer of its own (sg13g2_buf_4, about 0.17 ns at
# slow), so that it captures later. Only a register whose output has setup slack above the margin by
# push_setup_room and whose data input has hold slack above push_hold_room takes one, since the push takes that
# much from each; on trial eco3's first round the 71 registers under 0.2 ns had 0.28 ns of hold or more. Port
# and synchronizer registers keep their clocks, for the port budgets and the crossings. At most push_limit
# registers a round.
set ::push_setup_room 0.3
set ::push_hold_room 0.12
set ::push_limit 200
proc push_capture_clocks {round margin report} {
    # Every slack is read before the first insertion: timing is not read between insertions.
    set candidates [list]
    foreach cell [all_registers -cells] {
        if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
            continue
        }
        set setup [get_property [get_pins -of_objects $cell -filter "lib_pin_name==D"] slack_max]
        if {$setup < $margin} {
            lappend candidates [list [get_full_name $cell] $setup \
                [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max] \
                [get_property [get_pins -of_objects $cell -filter "lib_pin_name==D"] slack_min]]
        }
    }
    set pushes [list]
    set skipped [dict create]
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate name setup q_slack hold
        if {[llength $pushes] >= $::push_limit} {
            dict incr skipped "over the limit"
        } elseif {[regexp {_c2p|_p2c|sync|u_smp_capture|u_jtag_tap} $name]} {
            dict incr skipped "port or synchronizer register"
        } elseif {$q_slack < $margin + $::push_setup_room} {
            dict incr skipped "outputs short of [expr {$margin + $::push_setup_room}] ns"
        } elseif {$hold < $::push_hold_room} {
            dict incr skipped "data hold short of $::push_hold_room ns"
        } else {
            lappend pushes $candidate
        }
    }
    set pushed 0
    foreach candidate $pushes {
        lassign $candidate name setup q_slack hold
        set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
        set buffer clock_push_${round}_$pushed
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $name/CLK] -buffer_name $buffer \
            -net_name ${buffer}_net -location [list [microns [$box xMin]] [microns [$box yMax]]]
        puts $report [format "clock push %s: %s setup %.3f outputs %.3f hold %.3f ns" $buffer $name $setup \
            $q_slack $hold]
        incr pushed
    }
    dict for {why count} $skipped {
        puts $report "clock push skipped: $count registers, $why"
    }
    return $pushed
}

# ROUND
# The round repairs on the extracted wires, then routes only what it changed: the SRAM clock chains (first round
# only), the pad outputs (first round only), slew and capacitance, setup, and hold in every scene. The nets that
# it changes are estimated from their placement; the next round sees them extracted.
set before [snapshot]
global_route -start_incremental
set swaps 0
if {$round == 1} {
    set swaps [balance_sram_clocks $report]
    puts $report "sram_clock_swaps $swaps"
}
puts $report "round $round input $input"
report_scenes $report
set setup_slack [worst_of max]
set hold_slack [worst_of min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report "slew_and_capacitance_violations $electrical"
flush $report
if {$round == 1} {
    puts $report "pad_output_buffers [buffer_pad_outputs $report]"
}
if {$round eq "capacitance"} {
    source flow/eco_capacitance.tcl
} elseif {$setup_slack < $::env(ECO_SETUP_MARGIN) || $hold_slack < 0 || $electrical > 0} {
    # Once, on the extracted wires, before the diodes come off: a net that loses a diode loses its extraction too,
    # and its estimate hid u_fold_b11's sample_s5[8] (0.34 pF extracted) from the split in pnr8b's first ECO.
    puts $report "capacitance_splits_extracted [split_over_capacitance $report]"
    set diodes [detach_diodes]
    puts $report "diodes_detached_for_repair_design [llength $diodes]"
    repair_design -slew_margin 10 -cap_margin 10
    attach_diodes $diodes
    puts $report "capacitance_splits_estimated [split_over_capacitance $report]"
    puts $report "new_buffers_sized [size_new_buffers $before]"
    # Setup is repaired to ECO_SETUP_MARGIN: in pnr9 the round ended at -0.060 ns on its estimates and its own
    # extraction read -0.163 ns, so the changed nets lose about 0.1 ns once routed.
    # Buffer removal is left out: its first move on pnr15's and pnr16's first route stopped the incremental global
    # route with GRT-0703 (no segment reaching a pin of the merged net), and without it the round went on (trial
    # pnr16-eco2, runs/pnr16.rst).
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 10 -skip_buffer_removal
    set chained [remove_rebuffer_chains $before 4]
    puts $report "rebuffer_chain_cells_removed $chained"
    if {$chained > 0} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 10 -skip_buffering \
            -skip_buffer_removal
    }
    puts $report "clock_push_registers [push_capture_clocks $round $::env(ECO_SETUP_MARGIN) $report]"
    # Hold delay goes only on nets with setup to spare at slow (flow/hold_guard.tcl).
    lassign [guarded_hold_repair [setup_guard_nets $::env(HOLD_SETUP_GUARD)] -hold_margin $::env(HOLD_MARGIN) \
        -max_buffer_percent 5] guarded guarded_cells unguarded_cells
    puts $report "hold_repair guarded_nets $guarded cells_guarded $guarded_cells cells_unguarded $unguarded_cells"
}
join_fences
place_changed $before
set changed [llength [changed_insts $before]]
set cleared [clear_changed $before]
set over [clear_over_changed [changed_insts $before]]
puts $report "changed_instances $changed cleared_nets $cleared nets_over_changed_cells $over"
global_route -end_incremental -congestion_report_file $stage_dir/${output}_congestion.rpt
# The guides of the kept nets are written out and read back after the route, so that the next round can route
# any net again.
write_guides $stage_dir/${output}.guide
puts $report [detour_report]
if {$cleared > 0} {
    puts $report "kept_nets [keep_routed_nets]"
    flush $report
    set start [clock seconds]
    route_changed $output $report
    set antenna_nets [repair_routed_antennas $stage_dir/${output}.guide [list route_changed $output $report] $report]
    puts $report "detailed_route_s [expr {[clock seconds] - $start}]"
    restore_guides $stage_dir/${output}.guide
} else {
    # Nothing routed, so no marker: the mend stage reads each round's router report.
    close [open $stage_dir/${output}_drc.rpt w]
}
puts $report "antenna_violations [check_antennas]"
puts $report "router_violations [count_markers $stage_dir/${output}_drc.rpt]"
puts $report "open_nets [llength [open_nets]]"
close $report
save_stage $output
