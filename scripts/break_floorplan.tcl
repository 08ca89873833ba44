read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Turn one macro a quarter, so its pins leave the Metal2 tracks.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# Drop the keep-out's placement blockage.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Add a routing blockage 1 nm off the manufacturing grid.
set core [$block getCoreArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal1] \
    [expr {[$core xMin] + 1001}] [expr {[$core yMin] + 1000}] [expr {[$core xMin] + 2000}] [expr {[$core yMin] + 2000}]

# Move fold unit b15's cells to the far side of its macro, mirrored about the macro.
set macro "NULL"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_core.u_fold_b15.* [$inst getName]]} {
        set macro $inst
    }
}
set mbox [$macro getBBox]
foreach inst [$block getInsts] {
    if {$inst eq $macro || ![string match u_core.u_fold_b15.* [$inst getName]] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$mbox yMin] - ([$box yMax] - [$mbox yMax])}]
    } else {
        set y [expr {[$mbox yMax] + ([$mbox yMin] - [$box yMax])}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] $y
}

# SCAN CHAINS
# Bypass one lockup latch, put another on an inverted clock (the TAP's falling-edge tdo flop's clock pin), and
# move a synchronizer's second stage one place down its chain.
proc scan_input {net skip} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm getInst] ne $skip && ($pin eq "SCD" || $pin eq "c2p" || ($pin eq "D" && [string match sg13g2_dllrq* $master]))} {
            return $iterm
        }
    }
    return "NULL"
}

foreach inst [$block getInsts] {
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm D] getNet]
        set target [scan_input [[$inst findITerm Q] getNet] $inst]
        odb::dbInst_destroy $inst
        $target connect $input
        break
    }
}

set inverted "NULL"
foreach inst [$block getInsts] {
    if {[string match *tdo_c2p* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set inverted [[$inst findITerm CLK] getNet]
    }
}
foreach inst [$block getInsts] {
    if {$inverted ne "NULL" && [string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
        [$inst findITerm GATE_N] disconnect
        [$inst findITerm GATE_N] connect $inverted
        puts "lockup latch [$inst getName] moved to the inverted clock [$inverted getName]"
        break
    }
}

foreach first [$block getInsts] {
    if {![string match *stage1_q* [$first getName]] || ![string match sg13g2_sdf* [[$first getMaster] getName]]} {
        continue
    }
    if {[[$first findITerm SCD] getNet] eq "NULL"} {
        continue
    }
    set second [[scan_input [[$first findITerm Q] getNet] $first] getInst]
    set third_input [scan_input [[$second findITerm Q] getNet] $second]
    if {$third_input eq "NULL" || [[$third_input getMTerm] getName] ne "SCD"} {
        continue
    }
    set third [$third_input getInst]
    set fourth_input [scan_input [[$third findITerm Q] getNet] $third]
    [$third findITerm SCD] connect [[$first findITerm Q] getNet]
    [$second findITerm SCD] connect [[$third findITerm Q] getNet]
    $fourth_input connect [[$second findITerm Q] getNet]
    break
}

# SCAN CHAIN ENDS
# Move chain 0's last flop onto its first, and chain 1's first flop onto its last.
proc chain_ends {index} {
    set block [ord::get_db_block]
    foreach iterm [[[[$block findInst pad_scan_in_$index] findITerm p2c] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set head [$iterm getInst]
        }
    }
    foreach iterm [[[[$block findInst scan_out_gate_$index] findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set tail [$iterm getInst]
        }
    }
    return [list $head $tail]
}

if {[$block findInst scan_out_gate_0] ne "NULL"} {
    lassign [chain_ends 0] head tail
    $tail setLocation {*}[$head getLocation]
    lassign [chain_ends 1] head tail
    $head setLocation {*}[$tail getLocation]
}

write_db $::env(BROKEN_ODB)
