source flow/common.tcl

load_stage pdn
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
source flow/regions.tcl
join_fences

# GLOBAL PLACEMENT
set driven [list]
if {$::env(TIMING_DRIVEN)} {
    set driven [list -timing_driven]
}
fenced_global_placement -density $::env(PLACE_DENSITY) -routability_driven {*}$driven
source flow/spares.tcl

# SCAN ENABLE TREE
source flow/trees.tcl
set scan_enable [[[[ord::get_db_block] findInst pad_scan_en] findITerm p2c] getNet]
unbuffer_net $scan_enable
build_buffer_tree $scan_enable -prefix scan_en_tree

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SRAM INPUT BUFFERS
# An SRAM pin can be reached only from the band in front of its macro, so a net from elsewhere runs round the
# row's end, which the placement estimate does not see (141 SRAM inputs over the 0.595 ns slew limit in pnr3,
# up to 2.41 ns). Every driven SRAM input gets a buffer of its own beside the pin, in its fold unit's fence.
# They stay free for repair, since hold repair on the write data inserts its delay cells ahead of them.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set sram_buffers 0
foreach macro [insts_of RM_IHPSG13_2P_*] {
    regexp {u_fold_([^.]+)\.} [$macro getName] -> unit
    set group [[ord::get_db_block] findGroup fold_$unit]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set name sram_input_$sram_buffers
        incr sram_buffers
        set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master $name]
        set pin_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm X] connect $pin_net
        [$buffer findITerm A] connect $net
        if {$group ne "NULL"} {
            $group addInst $buffer
        }
        set box [$iterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
}
puts "SRAM input buffers: $sram_buffers"

# SETUP REPAIR
# With the collar registers in their fences, the default search left u_fold_b7's write1_data_q[1] without a
# site (DPL-0017, runs/pnr19.rst), so legalization searches up to 1,000 um across and 200 um up and down.
join_fences
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
# Rebuffering strung dozens of buffers along adder carries here, so the repair sizes and swaps only.
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffering

# LEGALIZATION
join_fences
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set report $stage_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

save_stage placed

# CHECKS
# Until the chains are stitched every scan flop's SCD is open, and the forwarded clock's port has no
# output delay by design. Any other unconstrained endpoint stops the flow.
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints }
set unconstrained [list]
foreach line [lrange [split $setup_log "\n"] 1 end] {
    set pin [string trim $line]
    if {$pin eq "" || [string match */SCD $pin] || $pin eq "out_clk"} {
        continue
    }
    lappend unconstrained $pin
}
if {[llength $unconstrained] > 0} {
    error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

set unpowered [list]
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unpowered] > 0} {
    error "unconnected supply pins: [lrange $unpowered 0 9]"
}

set core [[ord::get_db_block] getCoreArea]
set macros [insts_of RM_IHPSG13_2P_*]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
        error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[lsearch {R0 MX} [$macro getOrient]] < 0} {
        error "macro $name has orientation [$macro getOrient]"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}
puts "place checks passed: [llength $macros] macros legal, supplies connected, endpoints constrained"
