source flow/common.tcl
source flow/corners.tcl
source flow/regions.tcl
source flow/hold_guard.tcl

load_corners $::env(CTS_INPUT) 0
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
estimate_parasitics -placement

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most and the trunks are
# buffered every CTS_BUF_DISTANCE um. Non-default rules are left off because repair stops on them (ODB-0445).
# Left to itself the tree builder put sg13g2_buf_16 at every leaf and added dummy loads, and its 945 leaves took
# 20.2 mW on the workload in release 1.3 for about eight registers each. Leaves take CTS_LEAF_BUFFER instead.
# The tree builder's latency balancer stops with signal 11 on the out_clk pad, a sink with no output pin, once
# clk_half has gated branches (LatencyBalancer::buildGraph). The pad leaves its net while the tree is built and
# joins the net's root again, ahead of the 60 MHz tree.
set out_clk_pin [[$block findInst pad_out_clk] findITerm c2p]
set out_clk_net [$out_clk_pin getNet]
$out_clk_pin disconnect
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -balance_levels -apply_ndr none -repair_clock_nets \
    -dont_use_dummy_load
$out_clk_pin connect $out_clk_net

# LONE SINKS ON TRUNKS
# The tree builder hangs a few registers straight on a trunk net between leaf buffers, where the trunk's far
# end gives them up to 225 ps of clock slew at typical (pnr3). Each gets a leaf buffer of its own beside it.
set lone_sinks [list]
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
        continue
    }
    set buffers 0
    set sinks [list]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            incr buffers
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
            lappend sinks $inst
        }
    }
    if {$buffers >= 2} {
        lappend lone_sinks {*}$sinks
    }
}
set lone 0
foreach inst $lone_sinks {
    set name clock_lone_$lone
    incr lone
    set box [$inst getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [$inst getName]/CLK] -buffer_name $name -net_name ${name}_net \
        -location [list [microns [$box xMin]] [microns [$box yMax]]]
}
estimate_parasitics -placement
puts "lone trunk sinks given a leaf buffer: [llength $lone_sinks]"

# CLOCK GATE OUTPUTS
# The kit has one clock gate, sg13g2_slgcp_1, and the placer puts it by its enable logic, while the tree builder
# puts the gated tree's root buffer at the centre of the gated registers. Lane 3's gate drove 295 um of wire to
# that buffer (222 fF routed, 1.40 ns of slew at slow in pnr5): its registers were clocked 1.8 ns after the other
# port registers in capture mode, and 16 of its clock pins broke the typical slew limit. The divider's gate drove
# the 60 MHz mux 750 um away the same way. Each gate whose output net runs further than one leaf cluster gets a
# strong buffer beside its output pin, ahead of the balance below.
set gate_buffers 0
foreach inst [insts_of sg13g2_slgcp_*] {
    set net [[$inst findITerm GCLK] getNet]
    set origin [[$inst findITerm GCLK] getBBox]
    set loads [list]
    set reach 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set box [$iterm getBBox]
            set reach [expr {max($reach, abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter]))}]
        }
    }
    if {[microns $reach] <= $::env(CTS_CLUSTER_DIAMETER)} {
        continue
    }
    set name clock_gate_out_$gate_buffers
    incr gate_buffers
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -buffer_name $name -net_name ${name}_net \
        -location [list [microns [$origin xCenter]] [microns [$origin yCenter]]]
}
estimate_parasitics -placement
puts "clock gates given an output buffer: $gate_buffers"

# CONSTRAINTS WITH THE TREE
# Port budgets count from the clock pins, so reading the SDC again gives the propagated latencies.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# CLOCK BALANCE
# The tree builder hangs the clock gates and the macros on a shallow tree of their own, so the SRAMs are
# clocked up to 1.3 ns before the other registers, while the 60 MHz domain comes 1.5 ns after them through
# the divider gate and the clock mux. Each branch gets a chain of delay cells ahead of its pin until its
# registers reach their target, the register tree first.
proc arrival_ns {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival_ns {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival_ns $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Register clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
    set sinks [list]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend sinks {*}[tree_sinks [$output getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isPad]} {
            lappend sinks [$inst getName]/CLK
        }
    }
    return $sinks
}

# Each chain: its load pins, the pins whose mean arrival is measured, and the target in ns
proc balance_chains {chains} {
    global block skew_cells
    for {set round 0} {$round < 14} {incr round} {
        # Timing can't be read between an insertion and the next parasitics estimate, so each round decides
        # every chain's need first, inserts, and estimates once. An estimate after each insertion took over an
        # hour with 99 clock gates.
        set needs [dict create]
        dict for {name chain} $chains {
            lassign $chain loads sinks target
            dict set needs $name [expr {$target - [mean_arrival_ns $sinks]}]
        }
        set inserted 0
        dict for {name chain} $chains {
            lassign $chain loads sinks target
            set need [dict get $needs $name]
            if {$need > 0.08 && $round == 0} {
                set cell [expr {[llength $loads] > 1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
            } elseif {$need > 0.45} {
                set cell sg13g2_dlygate4sd3_1
            } elseif {$need > 0.08} {
                set cell sg13g2_buf_4
            } else {
                continue
            }
            lassign [split [lindex $loads 0] /] load_inst load_pin
            set location [[[$block findInst $load_inst] findITerm $load_pin] getBBox]
            # Names are given, since insert_buffer crashes when it has to make them up. It may still add a number.
            set buffer_name clock_balance_[llength $skew_cells]
            insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $buffer_name -net_name ${buffer_name}_net \
                -location [list [microns [$location xCenter]] [microns [$location yCenter]]]
            set buffer [[[[[$block findInst $load_inst] findITerm $load_pin] getNet] getFirstOutput] getInst]
            dict set chains $name [list [list [$buffer getName]/A] $sinks $target]
            lappend skew_cells [$buffer getName]
            incr inserted
        }
        if {$inserted == 0} {
            break
        }
        estimate_parasitics -placement
    }
    return $chains
}

proc report_chains {report chains} {
    dict for {name chain} $chains {
        lassign $chain loads sinks target
        puts $report [format "%-50s %5d sinks  mean %.3f ns  target %.3f ns" $name [llength $sinks] \
            [mean_arrival_ns $sinks] $target]
    }
}

set skew_cells [list]
set skew_report [open $stage_dir/cts_skew.rpt w]

# Targets count from the late arrival at the slow corner, as the chains are measured. The register tree
# waits first for the 60 MHz domain, which comes late through the divider gate and the clock mux, and then
# CORE_HALF_SKEW more, and the 60 MHz chain below aims that much under the register mean. Balanced at slow, the
# 60 MHz registers come late at fast: pnr9's fast hold session found 698 endpoints short by up to 0.454 ns and
# took 1,180 delay cells, and 809 of its final 1,990 sat on clk_core to clk_half paths against 18 on clk_half to
# clk_core ones. The core tree's fast latency is about 0.4 times its slow one, so 0.5 ns at slow moves the
# crossing by about 0.2 ns at fast. Its setup had over 1 ns to spare at slow in pnr9.
set register_root [$block findInst clkbuf_regs_0_clk_core]

# The tree builder puts the divider's gate at a leaf of the macro tree, so the 60 MHz registers came about 5.3 ns
# after the clock pin at slow in pnr12, and the core registers, which must trail them, 5.8 ns; every clock gate
# below then needed a chain of delay cells, whose delay shifts against the tree's between corners. The divider's
# gate moves to the trunk net that feeds the register and macro trees, so the 60 MHz domain starts early.
set divider_clock [[$block findInst u_core.u_clk_div2.u_gate.u_cell] findITerm CLK]
set trunk_net [[$register_root findITerm A] getNet]
$divider_clock disconnect
$divider_clock connect $trunk_net
estimate_parasitics -placement
set register_sinks [tree_sinks [[$register_root findITerm X] getNet]]
set half_sinks [tree_sinks [[[$block findInst u_core.u_clk_half_mux.u_cell] findITerm X] getNet]]
set register_target [expr {[mean_arrival_ns $half_sinks] + $::env(CORE_HALF_SKEW)}]
set chains [dict create clk_core [list [list [$register_root getName]/A] $register_sinks $register_target]]
set chains [balance_chains $chains]
report_chains $skew_report $chains

set register_mean [mean_arrival_ns $register_sinks]
set sram_target [expr {$register_mean - $::env(SRAM_CLOCK_EARLY)}]

# CLOCK GATES ON THE REGISTER TREE
# The tree builder hangs the clock gates on the shallow macro tree, about 2.7 ns at slow, while the register
# tree reaches its leaves about 3 ns later behind its root chain. Chains of delay cells ahead of 97 gates then
# left each gated branch with a trunk of its own, and their skew at fast took about 4,000 hold delay cells in
# pnr12's tree stage, with -6.45 ns of setup left. Each gate moves instead to the register-tree net whose arrival
# lies closest below its registers' target less the gate's own branch, within GATE_REACH_UM, so that gated and
# free registers share their trunk and the chains below only trim. Within 300 um only 39 of 88 gates found such a
# net, since the tree's upper levels lie away from the fold units; within 900 um 95 of 96 did (pnr14's tests).
proc register_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend nets {*}[register_tree_nets [$output getNet]]
        }
    }
    return $nets
}

set taps [list]
foreach net [register_tree_nets [[$register_root findITerm X] getNet]] {
    set driver [$net getFirstOutput]
    set box [$driver getBBox]
    set loads [expr {[llength [$net getITerms]] - 1}]
    lappend taps [list $net [arrival_ns [[$driver getInst] getName]/X] [$box xCenter] [$box yCenter] $loads]
}
set moved_gates 0
foreach inst [insts_of sg13g2_slgcp_1] {
    if {[$inst getName] eq "u_core.u_clk_div2.u_gate.u_cell"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[lsearch -exact $half_sinks [$inst getName]/CLK] >= 0} {
        continue
    }
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    set branch [expr {[mean_arrival_ns $sinks] - [arrival_ns [$inst getName]/CLK]}]
    set wanted [expr {$register_mean - $branch - 0.05}]
    set origin [$clock_pin getBBox]
    set best -1
    set best_arrival -1.0
    for {set index 0} {$index < [llength $taps]} {incr index} {
        lassign [lindex $taps $index] net arrival x y loads
        set reach [microns [expr {abs($x - [$origin xCenter]) + abs($y - [$origin yCenter])}]]
        if {$loads < $::env(CTS_CLUSTER_SIZE) && $reach <= $::env(GATE_REACH_UM) && $arrival <= $wanted \
            && $arrival > $best_arrival} {
            set best $index
            set best_arrival $arrival
        }
    }
    if {$best < 0} {
        continue
    }
    lassign [lindex $taps $best] net arrival x y loads
    $clock_pin disconnect
    $clock_pin connect $net
    lset taps $best [list $net $arrival $x $y [expr {$loads + 1}]]
    incr moved_gates
}
estimate_parasitics -placement
puts $skew_report "clock gates moved to the register tree: $moved_gates"
puts $skew_report [format "mean register arrival %.3f ns, SRAM target %.3f ns" $register_mean $sram_target]
set chains [dict create]
dict set chains clk_half [list [list u_core.u_clk_div2.u_gate.u_cell/CLK] $half_sinks \
    [expr {$register_mean - $::env(CORE_HALF_SKEW)}]]

# A gate on the 60 MHz tree aims at that domain's target, so its registers keep the crossing's skew.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [$inst getName] ne "u_core.u_clk_div2.u_gate.u_cell"} {
        set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
        set target $register_mean
        if {[lsearch -exact $half_sinks [$inst getName]/CLK] >= 0} {
            set target [expr {$register_mean - $::env(CORE_HALF_SKEW)}]
        }
        dict set chains [$inst getName] [list [list [$inst getName]/CLK] $sinks $target]
    }
}

# The four clock pins of a macro can land on different leaves, so they join the leaf of B_CLK first.
set clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
foreach inst [insts_of RM_IHPSG13_2P_*] {
    set macro [$inst getName]
    set leaf [get_nets -of_objects [get_pins $macro/B_CLK]]
    foreach pin $clock_pins {
        set net [get_nets -of_objects [get_pins $macro/$pin]]
        if {[get_full_name $net] ne [get_full_name $leaf]} {
            disconnect_pin $net $macro/$pin
            connect_pin $leaf $macro/$pin
        }
    }
    dict set chains $macro [list [lmap pin $clock_pins {string cat $macro / $pin}] [list $macro/B_CLK] $sram_target]
}
estimate_parasitics -placement
set chains [balance_chains $chains]
report_chains $skew_report $chains

# TEST CLOCK OF THE 60 MHZ DOMAIN
# In the test modes the clock mux passes clk_core to the 60 MHz registers through its A1 input, which the tree
# builder hangs on a leaf of the macro tree. On pnr16's tree those registers then came 0.58 ns later at fast in
# the test modes than in func, 0.12 ns after the core register mean where func has them 0.46 ns before it, and
# the shift session put about 600 delay cells on the clk_core to clk_half data paths (rec_data to the result
# transmitter's record_q), whose D pins keep their hold check while scan_en selects SCD. A1 moves to the trunk
# net beside the divider's gate, and a chain ahead of it gives it the arrival of A0, the divided clock, so that
# the 60 MHz registers keep their functional place in every mode.
set test_clock_pin [[$block findInst u_core.u_clk_half_mux.u_cell] findITerm A1]
$test_clock_pin disconnect
$test_clock_pin connect $trunk_net
estimate_parasitics -placement
set mux_name u_core.u_clk_half_mux.u_cell
set chains [dict create test_clock [list [list $mux_name/A1] [list $mux_name/A1] [arrival_ns $mux_name/A0]]]
set chains [balance_chains $chains]
report_chains $skew_report $chains
# SAMPLE PORT REGISTERS
# The falling-edge capture flops sit below an inverter that the tree builder takes for a sink at one of its
# leaves, so they were clocked 1.1 ns after the rising-edge port registers (pnr3), where 0.6 ns around the
# port registers' mean is allowed. The inverter moves to the clock pad's net, and delay chains ahead of the
# rising registers' leaves bring both groups to one mean.
proc port_registers {net depth} {
    set found [list]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {$depth < 4 && [$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[port_registers [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

proc mean_fall_arrival_ns {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_fall]}]
    }
    return [expr {$total / [llength $pins]}]
}

set sample_registers [list]
foreach pad [$block getInsts] {
    if {[string match pad_smp_data_* [$pad getName]] || [$pad getName] eq "pad_smp_frame"} {
        lappend sample_registers {*}[port_registers [[$pad findITerm p2c] getNet] 0]
    }
}
set rising_pins [dict create]
set falling_pins [list]
foreach inst [lsort -unique $sample_registers] {
    if {[regexp {\$_S?DFFE?_N} [$inst getName]]} {
        lappend falling_pins [$inst getName]/CLK
        set falling_inst $inst
    } else {
        dict lappend rising_pins [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK
    }
}
if {[llength $falling_pins] == 0 || [dict size $rising_pins] == 0} {
    error "sample port registers not found: [llength $falling_pins] falling, [dict size $rising_pins] rising leaves"
}

set driver [[[$falling_inst findITerm CLK] getNet] getFirstOutput]
while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
set inverter [$driver getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
    error "falling-edge sample registers are clocked through [$inverter getName], not an inverter"
}
set inverter_input [$inverter findITerm A]
$inverter_input disconnect
$inverter_input connect [[[$block findInst pad_smp_clk] findITerm p2c] getNet]
estimate_parasitics -placement

set falling_mean [mean_fall_arrival_ns $falling_pins]
set chains [dict create]
dict for {leaf pins} $rising_pins {
    dict set chains $leaf [list $pins $pins $falling_mean]
}
set chains [balance_chains $chains]
report_chains $skew_report $chains
puts $skew_report [format "sample port registers: %d falling at %.3f ns through %s" [llength $falling_pins] \
    [mean_fall_arrival_ns $falling_pins] [$inverter getName]]

puts $skew_report "balance cells [llength $skew_cells]"
close $skew_report
global_connect
set_dont_touch [get_cells $skew_cells]
# Legalization searches as wide as in place.tcl: with the default search a collar register in its fence was
# left without a site here (DPL-0017 on u_fold_a23's read_word_q[7], pnr25).
join_fences
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# HOLD ACROSS THE DIVIDED CLOCK
# With two corners in one session the generated clocks take the slow corner's source latency at the fast
# corner as well, which shows false hold misses of up to 4.7 ns between clk_core, clk_half and out_clk.
# Hold on these crossings is repaired by flow/hold_fast.tcl with the fast corner alone.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_half]
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks {clk_core out_clk}]

# TIMING REPAIR
# Slew and capacitance first: the SRAM inputs allow 0.595 ns of slew at the slow corner and their outputs
# 64 fF, which long nets and hold delay cells exceed. Hold delay cells go in after setup repair, so the
# design repair runs again behind them.
repair_design -slew_margin 10 -cap_margin 10
# Buffering is allowed: on pnr16's tree, sizing and pin swaps alone took the worst setup from -0.982 to -1.029 ns
# (TNS -47.5 ns); with buffers the stage read -0.751 ns (TNS -5.75 ns), and -0.752 ns at slow after the hold
# sessions, against -1.338 ns (trial ctsD, runs/pnr16.rst).
repair_timing -setup -repair_tns 100 -max_passes 10
# Hold is left to the one-corner sessions that follow. With both corners loaded, a clock behind a clock gate
# takes the slow corner's delay at the fast one too, and this session saw hold misses of up to 4.3 ns that the
# fast corner alone does not have: in pnr13 it put 3,737 delay cells on them and left -5.05 ns of setup.
set guarded [llength [setup_guard_nets $::env(HOLD_SETUP_GUARD)]]
set guarded_cells 0
set unguarded_cells 0
join_fences
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set report $stage_dir/cts_timing.rpt
report_clock_latency -clocks {clk_core clk_half smp_clk tck} -scenes slow > $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [open $stage_dir/cts.rpt w]
report_corners $summary
puts $summary "hold repair guarded_nets $guarded cells_guarded $guarded_cells cells_unguarded $unguarded_cells"
close $summary
# The one-corner hold sessions that follow see no slow setup, so they take the guard from here.
write_setup_guard $stage_dir/cts_setup_guard.txt [setup_guard_nets $::env(HOLD_SETUP_GUARD)]
report_design_area

save_stage cts
