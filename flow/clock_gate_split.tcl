# Split the large clock gates of urc_lane into clones beside their registers
#
# Synthesis gives each enable one clock gate, and some gates clock several hundred registers spread
# along the lane. The tree builder then puts the gate at the top of a subtree of four or five
# levels, so the gate's clock arrives 150 to 200 ps before the clock of the registers that compute
# its enable, and the clock-gating checks fail (cts-2). A clone of the gate beside each small group
# of registers clocks the group through at most one or two levels, and the gated groups then sit at
# the same depth as the free registers.
#
# Each clone takes the same clock, enable and test enable as the gate it copies, so the gated clock
# of every group is the same function as before. The clones are named after the gate with a
# _split<n> suffix.

namespace eval clock_gate_split {
    # Cut a list of {iterm x y} into groups of at most max_size, halving the wider side at its median
    proc bisect {items max_size} {
        if {[llength $items] <= $max_size} {
            return [list $items]
        }
        set xs {}
        set ys {}
        foreach item $items {
            lappend xs [lindex $item 1]
            lappend ys [lindex $item 2]
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set index [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -integer -index $index $items]
        set half [expr {[llength $sorted] / 2}]
        return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_size] \
            [bisect [lrange $sorted $half end] $max_size]]
    }

    # Centre of a group of {iterm x y}
    proc centre {items} {
        set sum_x 0
        set sum_y 0
        foreach item $items {
            incr sum_x [lindex $item 1]
            incr sum_y [lindex $item 2]
        }
        set count [llength $items]
        return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}

# Split every clock gate with more than max_size register clock pins; returns the number of clones
proc split_clock_gates {max_size master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set created 0
    set split 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        $inst swapMaster $master
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
        if {[llength $sinks] <= $max_size} continue
        incr split
        set groups [clock_gate_split::bisect $sinks $max_size]
        set connections {}
        foreach pin {CLK ENA SE} {
            dict set connections $pin [[$inst findITerm $pin] getNet]
        }
        # The gate keeps the first group and moves to its centre
        lassign [clock_gate_split::centre [lindex $groups 0]] x y
        $inst setLocation $x $y
        set number 0
        foreach group [lrange $groups 1 end] {
            incr number
            set clone [odb::dbInst_create $block $master "[$inst getName]_split$number"]
            dict for {pin net} $connections {
                [$clone findITerm $pin] connect $net
            }
            set net [odb::dbNet_create $block "[$gated getName]_split$number"]
            [$clone findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            lassign [clock_gate_split::centre $group] x y
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr created
        }
    }
    puts "Split $split clock gates into $created more clones of $master_name, at most $max_size registers each"
    return $created
}

# Give the enable of every split clock gate a buffer tree
#
# After the split, one enable net reaches every clone of a gate, and the clones of the segment stage's list
# gate lie along x 38 to 410 um. Placement's slew and long-wire repair then buffered that net as one chain
# along the lane, each stage also driving the clones beside it: 13 buffers and about 390 ps from the last
# logic gate to the farthest clone (place-7). A tree cuts the clones into groups of at most leaf_size by
# location, puts a buffer at each group's centre, and groups those buffers again by branch_size until the
# enable's own driver has at most branch_size loads. The wires between levels carry no side loads, so the
# repair that follows buffers each of them as a plain repeater chain. Only ENA pins move; any other load of
# the enable stays on its net. Returns the number of buffers added.
proc build_enable_trees {leaf_size branch_size min_span_um buffer_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_name]
    set dbu [$block getDbUnitsPerMicron]
    set enables [dict create]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm ENA]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict lappend enables [$net getName] [list $iterm $x $y]
    }
    set added 0
    set trees 0
    dict for {net_name items} $enables {
        if {[llength $items] <= $leaf_size} continue
        set xs {}
        foreach item $items {
            lappend xs [lindex $item 1]
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        if {$span < $min_span_um} continue
        incr trees
        set net [$block findNet $net_name]
        set level 0
        set size $leaf_size
        while {[llength $items] > $branch_size} {
            incr level
            set next {}
            set number 0
            foreach group [clock_gate_split::bisect $items $size] {
                incr number
                set name "${net_name}_entree${level}_$number"
                set buffer [odb::dbInst_create $block $master $name]
                set out [odb::dbNet_create $block $name]
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $out
                }
                foreach mterm [$master getMTerms] {
                    switch [$mterm getIoType] {
                        INPUT {set in_iterm [$buffer findITerm [$mterm getName]]}
                        OUTPUT {[$buffer findITerm [$mterm getName]] connect $out}
                    }
                }
                $in_iterm connect $net
                lassign [clock_gate_split::centre $group] x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                lappend next [list $in_iterm $x $y]
                incr added
            }
            set items $next
            set size $branch_size
        }
        puts "Enable tree on $net_name: $level levels, [format %.1f $span] um of clones"
    }
    puts "Built $trees enable trees with $added buffers of $buffer_name"
    return $added
}
