# BUFFER TREES FOR TEST NETS
# scan_en reaches every scan flop's SCE pin (about 6,900). Left to the timing-driven global placement's repair,
# its fanout repair strung the loads along chains of up to 60 sg13g2_buf_1 (pnr5), so the enable arrived 28 ns
# after its pad and missed the falling-edge capture registers by 18.5 ns in capture mode. build_buffer_tree
# gives such a net a balanced tree instead, built like a clock tree: the loads are split by location into
# clusters of at most -fanout pins (never mixing two fences, or a fence and the free area), each cluster gets a
# buffer at its centre, and the buffers are clustered again, level by level, until the driver has at most
# -fanout loads left. repair_design then only has the long wires of the top levels to mend, and hold repair puts
# its delay ahead of the whole tree.

# The loads that a net reaches through buffers (the global placer's timing-driven passes keep the buffers that
# their repair made, so scan_en arrives at the tree stage already strung on chains). The buffers and their nets
# are removed, and every load goes back on the net. Returns the number of buffers removed.
proc unbuffer_net {net} {
    set buffers [list]
    set nets [list $net]
    set loads 0
    while {[llength $nets]} {
        set next [list]
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set output [$inst findITerm X]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend buffers [$inst getName]
                    lappend next [$output getNet]
                } else {
                    incr loads
                }
            }
        }
        set nets $next
    }
    # remove_buffers keeps the timing graph in step (odb::dbInst_destroy left repair_design a dead pin, signal
    # 11). With no names it would strip every buffer in the design, the clock tree too.
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    set left [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
    if {$left != $loads} {
        error "unbuffer_net [$net getName]: $left of $loads loads back on the net after removing [llength $buffers] buffers"
    }
    puts "unbuffer_net [$net getName]: [llength $buffers] buffers removed, $loads loads"
    return [llength $buffers]
}

# Clusters of at most size points, from a list of {item x y} by recursive halving across the wider extent.
# Each half takes a whole number of clusters, so that the clusters come out nearly equal.
proc tree_clusters {points size} {
    set count [llength $points]
    if {$count <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set clusters [expr {int(ceil(double($count) / $size))}]
    set first [expr {int(ceil($clusters / 2.0)) * $size}]
    if {$first >= $count} {
        set first [expr {$count / 2}]
    }
    return [concat [tree_clusters [lrange $sorted 0 [expr {$first - 1}]] $size] \
                   [tree_clusters [lrange $sorted $first end] $size]]
}

# build_buffer_tree net -prefix name -masters {level0 level1 ...} [-fanout 8]
# The last master serves every level above the list. Returns the number of buffers made.
proc build_buffer_tree {net args} {
    set fanout 8
    set prefix tree
    set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    foreach {option value} $args {
        switch -- $option {
            -fanout { set fanout $value }
            -prefix { set prefix $value }
            -masters { set masters $value }
            default { error "build_buffer_tree: unknown option $option" }
        }
    }
    set block [ord::get_db_block]
    set db [ord::get_db]
    # Level 0: the net's loads, each with its fence (or none).
    set nodes [list]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![$inst isPlaced]} {
            error "build_buffer_tree: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        set group [$inst getGroup]
        set fence [expr {$group ne "NULL" && [$group getRegion] ne "NULL" ? [$group getName] : ""}]
        lappend nodes [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $fence]
    }
    set made 0
    set level 0
    while {[llength $nodes] > $fanout} {
        set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        if {$master eq "NULL"} {
            error "build_buffer_tree: no master [lindex $masters $level]"
        }
        # Loads of one fence are clustered only among themselves.
        set parts [dict create]
        foreach node $nodes {
            dict lappend parts [lindex $node 3] [lrange $node 0 2]
        }
        set next [list]
        set index 0
        dict for {fence points} $parts {
            foreach cluster [tree_clusters $points $fanout] {
                set name ${prefix}_${level}_$index
                incr index
                set sx 0
                set sy 0
                foreach point $cluster {
                    incr sx [lindex $point 1]
                    incr sy [lindex $point 2]
                }
                set cx [expr {$sx / [llength $cluster]}]
                set cy [expr {$sy / [llength $cluster]}]
                set buffer [odb::dbInst_create $block $master $name]
                set out [odb::dbNet_create $block ${name}_net]
                foreach point $cluster {
                    set iterm [lindex $point 0]
                    $iterm disconnect
                    $iterm connect $out
                }
                [$buffer findITerm X] connect $out
                set input [$buffer findITerm A]
                $input connect $net
                $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
                $buffer setPlacementStatus PLACED
                incr made
                # Above the leaves the clusters follow location only; join_fences decides which buffers join a
                # fence.
                lappend next [list $input $cx $cy ""]
            }
        }
        set nodes $next
        incr level
    }
    puts "build_buffer_tree [$net getName]: $made buffers in $level levels, [llength $nodes] loads left on the root"
    return $made
}
