# Clock skew repair of urc_lane

# Estimate parasitics as the stage sets: placement estimates at the tree stage, global routes after global routing
proc clock_estimate {} {
    if {[info exists ::clock_parasitics]} {
        estimate_parasitics {*}$::clock_parasitics
    } else {
        estimate_parasitics -placement
    }
}

# Leaf nets of one clock with their registers' arrivals at one corner
# Returns a dict from leaf net name to {max mean count driver_pin}, where driver_pin is the input of the cell that
# drives the leaf: a buffer's A or a clock gate's CLK.
proc leaf_arrivals {clock corner} {
    set block [ord::get_db_block]
    set arrivals {}
    dict for {pin corners} [clock_latencies $clock] {
        if {![dict exists $corners $corner]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        set iterm [$inst findITerm [lindex [split $pin /] end]]
        dict lappend arrivals [[$iterm getNet] getName] [dict get $corners $corner]
    }
    set leaves {}
    dict for {name times} $arrivals {
        set driver [[$block findNet $name] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set leaves $name [list [tcl::mathfunc::max {*}$times] $mean [llength $times] \
            "[$inst getName]/[[$input getMTerm] getName]"]
    }
    return $leaves
}

# Arrival at one corner below which the given share of a clock's registers lie
proc arrival_quantile {clock corner share} {
    set times {}
    dict for {pin corners} [clock_latencies $clock] {
        if {[dict exists $corners $corner]} {
            lappend times [dict get $corners $corner]
        }
    }
    set times [lsort -real $times]
    return [lindex $times [expr {int($share * ([llength $times] - 1))}]]
}

# Mean register arrival of one clock at one corner, in ps
proc clock_mean {clock corner} {
    clock_estimate
    return [lindex [latency_summary [clock_latencies $clock] $corner] 2]
}

# Put delay cells ahead of a pin, beside it
proc delay_pin {pin_name cell stages} {
    set block [ord::get_db_block]
    set pin [sta::find_pin [string map {\\ ""} $pin_name]]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $pin_name"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set i 0} {$i < $stages} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
            -buffer_name clock_skew_delay -net_name clock_skew_delay_net
    }
}

# Clock gate that clocks a register pin, or an empty string for a free register
proc register_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Delay every clock gate whose registers are all early against the target
# A delay ahead of the gate moves its whole subtree and the gate's own clock with it, which the gate's enable needs,
# where leaf delays would leave the gate's clock early.
proc delay_early_gates {clock target cell step} {
    clock_estimate
    set block [ord::get_db_block]
    set latest {}
    dict for {pin corners} [clock_latencies $clock] {
        if {![dict exists $corners slow]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        set gate [register_gate [$inst findITerm [lindex [split $pin /] end]]]
        if {$gate eq ""} continue
        set time [dict get $corners slow]
        if {![dict exists $latest $gate] || [dict get $latest $gate] < $time} {
            dict set latest $gate $time
        }
    }
    set cells 0
    set gates 0
    dict for {gate time} $latest {
        set stages [expr {int(floor(($target - $time) / $step))}]
        if {$stages < 1} continue
        delay_pin "[[$block findInst $gate] getName]/CLK" $cell $stages
        incr cells $stages
        incr gates
    }
    puts [format "  %s: %d %s cells ahead of %d of %d clock gates, target %.1f ps" $clock $cells $cell $gates \
        [dict size $latest] $target]
    return $cells
}

# Delay every leaf of a clock whose latest register is early against the target
# The step is the delay of one cell ahead of a leaf driver at the slow corner. A leaf gets as many cells as fit
# below the target, so that no leaf passes it.
proc delay_early_leaves {clock target cell step} {
    clock_estimate
    set leaves [leaf_arrivals $clock slow]
    set cells 0
    set nets 0
    dict for {name leaf} $leaves {
        lassign $leaf maximum mean count driver_pin
        set stages [expr {int(floor(($target - $maximum) / $step))}]
        if {$stages < 1} continue
        delay_pin $driver_pin $cell $stages
        incr cells $stages
        incr nets
    }
    puts [format "  %s: %d %s cells on %d of %d leaves, target %.1f ps" $clock $cells $cell $nets \
        [dict size $leaves] $target]
    return $cells
}

# Print the spread of one clock's registers at both corners
proc report_clock_spread {clock} {
    clock_estimate
    set latencies [clock_latencies $clock]
    foreach corner {slow fast} {
        lassign [latency_summary $latencies $corner] count minimum mean maximum
        puts [format "  %s at %s: %d registers, %.1f / %.1f / %.1f ps, skew %.1f ps" $clock $corner $count \
            $minimum $mean $maximum [expr {$maximum - $minimum}]]
    }
}

# Print the spread of the SRAM clocks at both corners
proc report_sram_spread {} {
    clock_estimate
    report_worst_slack -max
    set latencies [sram_latencies clk]
    foreach corner {slow fast} {
        lassign [latency_summary $latencies $corner] count minimum mean maximum
        puts [format "  SRAMs at %s: %d pins, %.1f / %.1f / %.1f ps" $corner $count $minimum $mean $maximum]
    }
}

# Offset of ctrl_clk against clk at the crossing registers, in ps by corner
proc crossing_offsets {crossing core_means} {
    clock_estimate
    set control_means [crossing_means ctrl_clk $crossing]
    set offsets {}
    foreach corner {slow fast} {
        dict set offsets $corner [expr {[dict get $control_means $corner] - [dict get $core_means $corner]}]
    }
    puts [format "  ctrl_clk against clk at the crossing registers: %+.1f ps slow, %+.1f ps fast" \
        [dict get $offsets slow] [dict get $offsets fast]]
    return $offsets
}

# Add delay stages of one cell at the ctrl_clk root, ahead of its tree
proc delay_control_clock {stages cell location} {
    set block [ord::get_db_block]
    for {set i 0} {$i < $stages} {incr i} {
        set root_net [[$block findBTerm ctrl_clk] getNet]
        insert_buffer -net [$root_net getName] -buffer_cell $cell -location $location \
            -buffer_name ctrl_clk_delay -net_name ctrl_clk_delay_net
    }
}

# Delay ctrl_clk at its root until it meets clk at the crossing registers, at both corners
# Each stage cell's step is measured at both corners, two stages at a time, and the counts that leave the smaller
# offset at the worse corner are added. The first stage also takes the long wire from the port off the port's weak
# driver, so it is not counted. Stages are only added: a ctrl_clk that is already late is left as it is.
proc balance_control_clock {} {
    set block [ord::get_db_block]
    clock_estimate
    set crossing [crossing_instances]
    set core_means [crossing_means clk $crossing]
    set dbu [$block getDbUnitsPerMicron]
    set root_box [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
    set location [list [expr {[$root_box xMax] / double($dbu) + 2.0}] [expr {[$root_box yMin] / double($dbu)}]]
    set before [crossing_offsets $crossing $core_means]
    if {[dict get $before slow] > -2.0 || [dict get $before fast] > -2.0} {
        puts "  ctrl_clk is not early at both corners; no stages added"
        return $before
    }
    set stage_cells {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
    delay_control_clock 1 [lindex $stage_cells 0] $location
    set before [crossing_offsets $crossing $core_means]
    set steps {}
    foreach cell $stage_cells {
        delay_control_clock 2 $cell $location
        set after [crossing_offsets $crossing $core_means]
        foreach corner {slow fast} {
            dict set steps $cell $corner [expr {([dict get $after $corner] - [dict get $before $corner]) / 2.0}]
        }
        set before $after
    }
    set best_offset 1e9
    for {set slvt 0} {$slvt <= 40} {incr slvt} {
        for {set lvt 0} {$lvt <= 40} {incr lvt} {
            for {set short 0} {$short <= 2} {incr short} {
                set worst 0.0
                foreach corner {slow fast} {
                    set offset [expr {[dict get $before $corner] \
                        + $slvt * [dict get $steps [lindex $stage_cells 0] $corner] \
                        + $lvt * [dict get $steps [lindex $stage_cells 1] $corner] \
                        + $short * [dict get $steps [lindex $stage_cells 2] $corner]}]
                    set worst [expr {max($worst, abs($offset))}]
                }
                if {$worst < $best_offset} {
                    set best_counts [list $slvt $lvt $short]
                    set best_offset $worst
                }
            }
        }
    }
    puts [format "Adding %d SLVT, %d LVT and %d short ctrl_clk delay stages, %.1f ps expected at the worse corner" \
        {*}$best_counts $best_offset]
    foreach cell $stage_cells count $best_counts {
        delay_control_clock $count $cell $location
    }
    return [crossing_offsets $crossing $core_means]
}

# Clock arrival of one pin at the slow corner in ps, or an empty string where no clock arrives
proc pin_arrival {pin_name clock} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    # Bring the arrivals up to date first: at_vertex reads them as they stand
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

# Hang each SRAM's clock pin buffer on the nearest net of the register tree that arrives early enough
# A tree of its own for the 19 macros spans the strip with wires of up to 65 fF, and with global-route parasitics it
# arrived 150 ps later than the tree stage estimated it, so that the macros read 134 ps of hold misses (grt-4). Fed
# from a tap of the register tree beside it, each pin buffer has a short wire. Run it with placement parasitics:
# after global routing, pins moved by connect and disconnect leave the parasitics inconsistent (EST-0104).
# A tap qualifies when its driver's output arrives at least the pin buffer's own delay ahead of the target.
proc hang_srams_on_tree {clock target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    clock_estimate
    set taps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || [string match *sram_clock* $name]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set arrival [pin_arrival "$name/Y" $clock]
        if {$arrival eq ""} continue
        lassign [$output getAvgXY] found x y
        lappend taps [list [$output getNet] $arrival $x $y]
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        # Walk up the pin's chain of buffers and delay cells to the cell that the SRAM tree feeds
        set input [$inst findITerm clk]
        set buffer ""
        while {1} {
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set driver_name [[$driver getInst] getName]
            if {$driver_name eq "sram_clock_root" || [string match clkbuf_*sram_clock* $driver_name]} break
            set next [[$driver getInst] findITerm A]
            if {$next eq "NULL"} break
            set buffer [$driver getInst]
            set input $next
        }
        if {$buffer eq "" || [$input getInst] ne $buffer} {
            puts "  no chain from the SRAM tree to [$inst getName]"
            continue
        }
        set buffer_delay [expr {[pin_arrival "[$inst getName]/clk" $clock] \
            - [pin_arrival "[$buffer getName]/A" $clock]}]
        lassign [$input getAvgXY] found bx by
        # The nearest tap within 60 ps of the latest that qualifies, so that at most two delay cells follow; the
        # nearest of all that qualify where none is that close to it
        set latest [expr {$target - $buffer_delay - 5.0}]
        set best ""
        set best_distance 1e30
        foreach window {60.0 1e9} {
            foreach tap $taps {
                lassign $tap net arrival x y
                if {$arrival > $latest || $arrival < $latest - $window} continue
                set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $net
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} {
            puts "  no tap early enough for [$inst getName]"
            continue
        }
        $input disconnect
        $input connect $best
        incr moved
        puts [format "  %s: %s fed from %s, %.1f um away" [$inst getName] [$buffer getName] \
            [$best getName] $best_distance]
    }
    # The separate SRAM tree now drives nothing: remove_unloaded_buffers takes it out
    puts "  $moved SRAM pin buffers hung on the $clock tree"
}

# Remove every buffer that drives nothing, such as the separate SRAM tree once the macros hang on the register tree.
# Run it in a session that has estimated no parasitics.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            set loads 0
            if {$net ne "NULL"} {
                incr loads [llength [$net getBTerms]]
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] || [$iterm isClocked]} {
                        incr loads
                    }
                }
            }
            if {$loads} continue
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    puts "Removed $removed buffers without loads"
}


# Delay each SRAM clock pin to the target, in stages of one cell
proc delay_srams {clock target cell step} {
    foreach pass {1 2} {
        clock_estimate
        sta::worst_slack_cmd max
        set cells 0
        dict for {pin corners} [sram_latencies $clock] {
            set stages [expr {int(floor(($target - [dict get $corners slow]) / $step))}]
            if {$stages >= 1} {
                delay_pin $pin $cell $stages
                incr cells $stages
            }
        }
        puts "  $cells $cell cells ahead of the SRAM clock pins, target $target ps"
    }
}

# Trim the ctrl_clk offset at its root one stage at a time, measuring after each
# balance_control_clock measures its steps with seven stages, which suits the tree stage's 360 ps. At global route
# the offset was only 35 ps, and those stages alone left ctrl_clk 104 ps late (grt-8). Here each stage is the cell
# whose expected step leaves the smaller offset at the worse corner, and its step is measured again once it is in.
# Stages are only added, and the loop ends when no cell would make the worse corner better.
proc trim_control_clock {} {
    set block [ord::get_db_block]
    clock_estimate
    set crossing [crossing_instances]
    set core_means [crossing_means clk $crossing]
    set dbu [$block getDbUnitsPerMicron]
    set root_box [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
    set location [list [expr {[$root_box xMax] / double($dbu) + 2.0}] [expr {[$root_box yMin] / double($dbu)}]]
    # Steps at SS and FF in ps, read from the delay chain of grt-8
    set steps [dict create \
        BUFx4_ASAP7_75t_SL {slow 19.8 fast 13.0} \
        BUFx4_ASAP7_75t_L {slow 24.2 fast 13.9} \
        BUFx2_ASAP7_75t_SL {slow 14.5 fast 8.8}]
    set offsets [crossing_offsets $crossing $core_means]
    for {set stage 0} {$stage < 20} {incr stage} {
        set now [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
        set best ""
        set best_worst $now
        dict for {cell step} $steps {
            set worst [expr {max(abs([dict get $offsets slow] + [dict get $step slow]), \
                abs([dict get $offsets fast] + [dict get $step fast]))}]
            if {$worst < $best_worst - 0.5} {
                set best $cell
                set best_worst $worst
            }
        }
        if {$best eq ""} break
        delay_control_clock 1 $best $location
        set after [crossing_offsets $crossing $core_means]
        foreach corner {slow fast} {
            dict set steps $best $corner [expr {[dict get $after $corner] - [dict get $offsets $corner]}]
        }
        puts [format "  added %s: %+.1f ps slow, %+.1f ps fast" $best [dict get $after slow] [dict get $after fast]]
        set offsets $after
    }
    return $offsets
}
