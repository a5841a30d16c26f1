# Scan insertion for urc_lane

# Name the reset ports and the masters that pass a signal through
set ::scan_reset_ports {rst_n ctrl_rst_n}
set ::scan_buffer_pattern {^(BUF|INV|HB)}

# Find the instance driving a net
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Find the flops whose D a net reaches through buffers and inverters only
proc scan_flops_behind {net} {
    set flops {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFFHQN|SDFH)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            } elseif {[regexp $::scan_buffer_pattern $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $flops
}

# Find both stages of every reset synchronizer
proc scan_synchronizer_flops {} {
    set block [ord::get_db_block]
    set stages {}
    foreach port $::scan_reset_ports {
        foreach first [scan_flops_behind [[$block findBTerm $port] getNet]] {
            lappend stages $first
            lappend stages {*}[scan_flops_behind [[$first findITerm QN] getNet]]
        }
    }
    if {[llength $stages] != 2 * [llength $::scan_reset_ports]} {
        error "expected two synchronizer stages per reset port, found [llength $stages]"
    }
    return $stages
}

# Trace a clock net back through buffers and clock gates to its port
proc scan_clock_port {net} {
    set name [$net getName]
    if {[info exists ::scan_clock_of($name)]} {
        return $::scan_clock_of($name)
    }
    set bterms [$net getBTerms]
    set driver [scan_driver $net]
    if {[llength $bterms]} {
        set port [[lindex $bterms 0] getName]
    } elseif {$driver eq ""} {
        error "clock net $name has no driver"
    } else {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set port [scan_clock_port [[$driver findITerm CLK] getNet]]
        } elseif {[regexp $::scan_buffer_pattern $master]} {
            set port [scan_clock_port [[$driver findITerm A] getNet]]
        } else {
            error "clock net $name is driven by $master"
        }
    }
    set ::scan_clock_of($name) $port
    return $port
}

# Swap every flop for its scan twin, after the floorplan
# odb's swapMaster refuses masters with more pins, so each flop is rebuilt under its own name with its D, CLK, QN
# and supply nets. The reset synchronizers keep their plain flops and stay out of the chains. SI is held on scan_en
# until the chains are stitched, so that no input floats and check_setup stays clean.
proc scan_swap_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Pair each plain flop master with the scan flop of the same drive
    set twins {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
                set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
                if {$twin eq "NULL"} {
                    error "[$master getName] has no scan twin"
                }
                dict set twins [$master getName] $twin
            }
        }
    }

    # Keep the synchronizer flops
    set kept {}
    foreach inst [scan_synchronizer_flops] {
        dict set kept [$inst getName] 1
    }

    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} {
        set scan_enable [odb::dbNet_create $block scan_en]
        [$block findBTerm scan_en] connect $scan_enable
    }

    # Rebuild each flop as its twin
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} continue
        set name [$inst getName]
        if {[dict exists $kept $name]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [dict get $twins $master_name] $name]
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        [$scan_flop findITerm SI] connect $scan_enable
        incr swapped
    }
    puts "Scan swap: $swapped flops now scan flops, [dict size $kept] synchronizer flops kept plain"
    dict for {name flag} $kept {
        puts "  kept $name"
    }
}

# Order flops as a loop from the west along the south half of their band and back along the north half
proc scan_serpentine {flops} {
    set by_y [lsort -real -index 2 [lsort -real -index 1 $flops]]
    set half [expr {([llength $by_y] + 1) / 2}]
    set outbound [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set inbound [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
    return [concat $outbound $inbound]
}

# Give an instance pin a net, creating one if it has none
proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Place a new cell on top of an existing one, for legalization to move
proc scan_add_cell {master_name name beside} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $cell setLocation {*}[$beside getLocation]
    $cell setPlacementStatus PLACED
    return $cell
}

# Free a scan output from its constant driver
# The RTL ties scan_out low, which synthesis leaves as a tie cell, possibly behind a buffer.
proc scan_free_output {bterm} {
    set net [$bterm getNet]
    set driver [scan_driver $net]
    if {$driver eq ""} {
        return $net
    }
    set master [[$driver getMaster] getName]
    set tie $driver
    if {[regexp $::scan_buffer_pattern $master]} {
        set tie [scan_driver [[$driver findITerm A] getNet]]
    }
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
        error "[$bterm getName] is driven by logic, not by a constant"
    }
    if {[llength [$net getITerms]] > 1} {
        $bterm disconnect
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$bterm getName]"]
        $bterm connect $net
        return $net
    }
    set tie_net ""
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_net [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    if {$tie ne $driver && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    return $net
}

# Stitch the scan flops into chains, after global placement
# Chains 0 to 6 share the clk flops within one flop. The last chain holds the ctrl_clk flops alone, so no chain
# mixes the two clocks and no lockup latch is needed; it is shorter than the others for that reason.
proc scan_stitch_chains {chain_file} {
    set block [ord::get_db_block]

    # Collect the scan flops by clock port
    set domains {clk {} ctrl_clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set port [scan_clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $port]} {
            error "scan flop [$inst getName] is clocked from $port"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $port [list $inst $x $y]
    }
    set core_flops [dict get $domains clk]
    set control_flops [dict get $domains ctrl_clk]

    # Find the scan ports, ordered by bit
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
            lappend inputs [list $bit $bterm]
        } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
            lappend outputs [list $bit $bterm]
        }
    }
    set inputs [lsort -integer -index 0 $inputs]
    set outputs [lsort -integer -index 0 $outputs]
    set chain_count [llength $inputs]
    if {$chain_count == 0 || [llength $outputs] != $chain_count} {
        error "found [llength $inputs] scan_in and [llength $outputs] scan_out bits"
    }

    # Share the clk flops out within one flop over all chains but the last
    set last [expr {$chain_count - 1}]
    set total [llength $core_flops]
    set lengths {}
    for {set chain 0} {$chain < $last} {incr chain} {
        lappend lengths [expr {$total / $last + ($chain < $total % $last)}]
    }

    # Cut the clk flops into bands from south to north, one per chain
    set core_flops [lsort -real -index 2 [lsort -real -index 1 $core_flops]]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $last} {incr chain} {
        set count [lindex $lengths $chain]
        set band [lrange $core_flops $start [expr {$start + $count - 1}]]
        incr start $count
        set order {}
        foreach entry [scan_serpentine $band] {
            lappend order [lindex $entry 0]
        }
        lappend chains $order
    }
    set control_order {}
    foreach entry [scan_serpentine $control_flops] {
        lappend control_order [lindex $entry 0]
    }

    set scan_enable [[$block findBTerm scan_en] getNet]
    set handle [open $chain_file w]
    puts $handle "# Scan chains of urc_lane, written by flow/scan.tcl"
    puts $handle "# A chain line gives its number, ports and flop count, and is followed by its cells in shift order."

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set scan_in [lindex $inputs $chain 1]
        set scan_out [lindex $outputs $chain 1]
        set cells {}
        if {$chain < $last} {
            foreach flop [lindex $chains $chain] {
                lappend cells [list $flop clk]
            }
        }

        # Give the last chain the ctrl_clk flops
        if {$chain == $last} {
            foreach flop $control_order {
                lappend cells [list $flop ctrl_clk]
            }
        }

        # Link each cell to the scan input or to the output of the cell before
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $previous
        }
        set flop_count 0
        foreach entry $cells {
            set cell [lindex $entry 0]
            [$cell findITerm SI] disconnect
            [$cell findITerm SI] connect $previous
            set previous [scan_output_net $cell QN]
            incr flop_count
        }

        # Drive scan_out from the last QN, gated by scan_en
        # The port must read 0 outside scan shift, so the chain's end passes through an AND2 with scan_en.
        set port_net [scan_free_output $scan_out]
        set gate [scan_add_cell AND2x2_ASAP7_75t_L scan_out_gate_$chain [lindex $cells end 0]]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm Y] connect $port_net

        # Record the order
        puts $handle "chain $chain [$scan_in getName] [$scan_out getName] $flop_count"
        foreach entry $cells {
            lassign $entry cell clock
            puts $handle "[$cell getName] [[$cell getMaster] getName] $clock"
        }
        set control_count [expr {$chain == $last ? [llength $control_order] : 0}]
        puts [format "Scan chain %d: %s to %s, %d flops, %d of them on ctrl_clk" $chain [$scan_in getName] \
            [$scan_out getName] $flop_count $control_count]
    }
    close $handle
    puts "Scan chains written to $chain_file"
}
