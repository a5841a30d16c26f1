# Slew patch of urc_lane on its routed database

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/rename.tcl
read_rvt_views
read_db $::env(BUILD_DIR)/5_5_vt.odb
set_platform_rc
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
rename_net_named_instances

# Time both corners on the repair stage's wires
# The Vt stage changed no wire, so the repair stage's extraction still holds.
read_routed_spef $::env(BUILD_DIR)/5_4_eco.spef
report_stage_timing 5_6_patch_before
slew_violating_pins 5_6_patch_slew_before

# Open the routed database for edits
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05
remove_fillers
global_route -start_incremental
set snapshot [netlist_snapshot]

# Put a buffer beside the clock sinks whose edges are slow
# route-12's sign-off read clock-pin slews of 112 ps at TT, where the limit is 60 ps, at two pins: the reset
# synchronizer's first stage and the fetch gate of the rotate stage. Each hangs on a tree net that reaches it over
# 100 um or more (a max_length buffer 66 um above five leaf buffers and the synchronizer, and a leaf net that reaches
# one far clock gate). Only register and clock gate pins are judged, as sign-off does: the tree's own buffer inputs
# are left alone, since a buffer there would move the arrival of whole branches. Slow sinks within `reach` um of one
# another share one buffer at their centre, on the same net as before; the sink's clock then comes later by about the
# buffer's delay.
proc buffer_slow_clock_sinks {limit reach cell} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set plans {}
    dict for {name flag} [clock_net_names] {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} continue
        set slow {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} continue
            set pin [sta::find_pin [string map {\\ ""} [$iterm getName]]]
            if {$pin eq "NULL" || $pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew <= $limit} continue
            lassign [$iterm getAvgXY] found x y
            lappend slow [list $pin [expr {$x / $dbu}] [expr {$y / $dbu}] $slew]
        }
        while {[llength $slow]} {
            lassign [lindex $slow 0] pin sx sy
            set group {}
            set rest {}
            foreach sink $slow {
                lassign $sink pin x y
                if {abs($x - $sx) <= $reach && abs($y - $sy) <= $reach} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set slow $rest
            lappend plans [list $name $group]
        }
    }
    set added 0
    foreach plan $plans {
        lassign $plan name group
        set pins [lmap sink $group { lindex $sink 0 }]
        set cx [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])}]
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
            -buffer_name clock_slow_sink -net_name clock_slow_sink_net
        incr added
        puts [format "buffer_slow_clock_sinks: %s, %d sinks up to %.1f ps, buffer at (%.1f, %.1f)" $name \
            [llength $group] [tcl::mathfunc::max {*}[lmap sink $group { lindex $sink 3 }]] $cx $cy]
    }
    puts "buffer_slow_clock_sinks: $added buffers"
    return $added
}
# A first threshold of 90 ps let a leaf net's register at 80 ps at SS through, which read 70.7 ps at TT after the
# lane was routed again (route-12p). On buffer-driven nets TT reads about 0.88 of SS, so 65 ps at SS keeps under
# 60 ps at TT with some room; gate clones, whose TT edges are far sharper than their SS edges, are not taken.
set clock_buffers [buffer_slow_clock_sinks 65.0 20.0 BUFx8_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match clock_slow_sink* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setSigType CLOCK
            }
        }
    }
}

# Delay rst_n ahead of its synchronizer for scan shift
# The buffer beside the synchronizer's first stage clocks it about 20 ps later, and route-12p's first full sign-off
# then read hold in shift at -24.0 ps at FF on rst_n into that stage (route-12: -2.7 ps). The functional constraints
# take the path out of hold, so the hold repair below cannot see it. Two HB4xp67 cells add about 60 ps at FF and
# 100 ps at SS, as on ctrl_rst_n in the repair stage; the path's bound in func is 1 ns.
delay_pin_by {u_clk_reset.stage1$_DFF_P_/D} HB4xp67_ASAP7_75t_L 2

# Split the far loads of long signal nets whose edges break the slew limit
# route-12's sign-off read signal slews of up to 356 ps against 320 ps at 13 pins at SS and 30 at FF, all on three
# nets of placement's long-wire buffers, already on SLVT: 22 loads over 68 um, and 52 loads over 55 and 50 um. The
# split put 57 buffers into the densest block of route-5b (route-5c) and stalled the router there; route-12's metal
# is far less crowded, and the threshold of 300 ps takes only the nets near the limit.
split_far_loads 300.0 12.0 15.0

# Time the edits on the extracted wires, with the new nets on placed estimates
estimate_parasitics -placement
read_routed_spef $::env(BUILD_DIR)/5_4_eco.spef
report_stage_timing 5_6_patch_edited

# Win back setup by Vt and repair hold with delay cells
swap_critical_vt 30 4 $::env(SETUP_MARGIN_PS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Place the new cells and route the lane again
# A detailed route of only the touched nets, over the wires of all others, went from 502 violations to 77 in three
# rounds and then held at 77 for 57 more (first try of route-12p: shorts between the split nets and wires that the
# router left in place). The repair stage's way, every signal wire destroyed and laid again from the global routes,
# routed clean in 13 rounds on route-12, so the patch routes the same way; its slack is then restored by a second
# Vt pass on the new wires.
place_changed_cells $snapshot
global_route -end_incremental -verbose
report_changed_cells $snapshot 5_6_patch
unroute_all_nets

# Route in detail; a pin without access point frees the nets of its cell and routes again
# The rounds stop at 30: route-12p's patch routed clean in 14, and on route-13 one marker held from round 13 while
# the router's late rounds grew to over 20 minutes each. A marker left at the end is routed again below.
set block [ord::get_db_block]
set route_rounds 30
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $reports/5_6_patch_route_$attempt.log
    set failed [catch {tee -file $log [list detailed_route -output_drc $reports/5_6_patch_drc.rpt \
        -drc_report_iter_step 5 -droute_end_iter $route_rounds -verbose 1]} error]
    if {!$failed} break
    set handle [open $log]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $found] || $attempt == 4} {
        error $error
    }
    foreach {line pin} $found {
        foreach other [[[$block findITerm $pin] getInst] getITerms] {
            set net [$other getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "Routing again the nets of the cell of $pin, which had no access point"
    }
}

# Move the cells at markers that the router leaves, and route their nets again
# On route-13 a spacing marker on M3, between a signal wire and a VSS via pad of the supply stripes, held from round 13
# of this route to round 53. Freeing the wires of the 397 signal nets within 3 um of it and routing them again, over
# every other wire, gave the same marker: the wire reaches a pin of a cell that lies under the stripes' via column,
# and no route of the same nets to the same pins avoids the pad. So each cell with a pin of a marker's signal net
# within 1 um of the marker moves to the nearest free place in its row at least `shift` um away (0.5, 1 and 2 um in
# the three attempts), or in a neighbouring row, the global routes of its nets follow, and the router lays again the
# wires of its nets and of every signal net with a pin within 3 um of the marker, keeping all others. A clean route
# leaves an empty report, so this does nothing. The second Vt pass and the port stage time the moved cells.

# Markers of a report from detailed_route, each as {x0 y0 x1 y1 nets} in um
proc route_markers {report} {
    if {![file exists $report]} {
        return {}
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers {}
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x0 y0 x1 y1]} {
            error "route_markers: no bbox in the entry '[string trim $entry]' of $report"
        }
        set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $entry] { set name }]
        lappend markers [list $x0 $y0 $x1 $y1 $nets]
    }
    return $markers
}

# The nearest free, site-aligned place for inst at least min_shift um to its left or right, in its own row or one next
# to it; a move up or down alone would leave its pins under the same via column. Returns {x y orient} in database units, or an empty list when nothing within reach um is free.
proc free_place_near {inst min_shift reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] ix iy
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set min_step [expr {round($min_shift * $dbu)}]
    set span [expr {round($reach * $dbu)}]
    set best {}
    set best_cost 0
    set nearby {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
        set obox [$other getBBox]
        if {[$obox yMax] <= $iy - $height || [$obox yMin] >= $iy + 2 * $height} continue
        if {[$obox xMax] < $ix - $span - $width || [$obox xMin] > $ix + $span + $width} continue
        lappend nearby [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set bbox [$blockage getBBox]
        lappend nearby [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] < $iy - $height || [$rbox yMin] > $iy + $height} continue
        if {[$rbox xMax] < $ix - $span || [$rbox xMin] > $ix + $span} continue
        set same [expr {[$rbox yMin] == $iy}]
        set dy [expr {abs([$rbox yMin] - $iy)}]
        set pitch [$row getSpacing]
        # Cells and blockages that take sites of this row near the cell
        set taken {}
        foreach box $nearby {
            lassign $box lo bottom hi top
            if {$top <= [$rbox yMin] || $bottom >= [$rbox yMax]} continue
            lappend taken [list $lo $hi]
        }
        set first [expr {[$rbox xMin] + (($ix - $span - [$rbox xMin]) / $pitch) * $pitch}]
        if {$first < [$rbox xMin]} {
            set first [$rbox xMin]
        }
        for {set x $first} {$x + $width <= [$rbox xMax] && $x <= $ix + $span} {incr x $pitch} {
            set dx [expr {abs($x - $ix)}]
            if {$dx < $min_step} continue
            set cost [expr {$dx + $dy}]
            if {[llength $best] && $cost >= $best_cost} continue
            set free 1
            foreach interval $taken {
                lassign $interval lo hi
                if {$x < $hi && $x + $width > $lo} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set orient [expr {$same ? [$inst getOrient] : [$row getOrient]}]
            set best [list $x [$rbox yMin] $orient]
            set best_cost $cost
        }
    }
    return $best
}

proc move_cells_at_markers {markers shift pin_reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach marker $markers {
        lassign $marker x0 y0 x1 y1 names
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
                if {[[$inst getMaster] isBlock]} continue
                lassign [$iterm getAvgXY] found px py
                if {!$found} continue
                set px [expr {$px / double($dbu)}]
                set py [expr {$py / double($dbu)}]
                set gx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0.0)}]
                set gy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0.0)}]
                if {hypot($gx, $gy) > $pin_reach} continue
                set place [free_place_near $inst $shift 10.0]
                if {![llength $place]} {
                    puts "Marker cure: no free place within 10 um for [$inst getName]"
                    continue
                }
                lassign [$inst getLocation] ox oy
                lassign $place x y orient
                $inst setOrient $orient
                $inst setLocation $x $y
                dict set moved [$inst getName] $inst
                puts [format "Marker cure: %s (%s, pin %s of %s) moved from (%.3f, %.3f) to (%.3f, %.3f) um" \
                    [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] $name \
                    [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}] \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    return $moved
}

set drc_report $reports/5_6_patch_drc.rpt
set units [$block getDbUnitsPerMicron]
set reach [expr {round(3.0 * $units)}]
set shifts {0.5 1.0 2.0}
for {set attempt 1} {$attempt <= [llength $shifts]} {incr attempt} {
    set markers [route_markers $drc_report]
    if {![llength $markers]} break
    if {$attempt == 1} {
        # Kept for study of the markers; the stage restarts from the Vt stage's database.
        write_db $::env(BUILD_DIR)/5_6_patch_markers.odb
    }

    # Move the cells at the markers, with their global routes
    global_route -start_incremental
    set moved [move_cells_at_markers $markers [lindex $shifts [expr {$attempt - 1}]] 1.0]
    global_route -end_incremental
    puts "Marker cure: [dict size $moved] cells moved at [llength $markers] markers, attempt $attempt"

    # Collect the signal nets of the markers, of the moved cells and of every instance near a marker
    set nets {}
    set near {}
    foreach marker $markers {
        lassign $marker x0 y0 x1 y1 names
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $name $net
            }
        }
        set left [expr {round($x0 * $units) - $reach}]
        set bottom [expr {round($y0 * $units) - $reach}]
        set right [expr {round($x1 * $units) + $reach}]
        set top [expr {round($y1 * $units) + $reach}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
            dict set near [$inst getName] $inst
        }
    }
    dict for {name inst} [dict merge $near $moved] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }

    # Destroy their wires and route in detail again
    set freed 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    puts "Marker cure: routing again $freed nets near [llength $markers] markers, attempt $attempt"
    tee -file $reports/5_6_patch_markers_$attempt.log [list detailed_route -output_drc $drc_report \
        -drc_report_iter_step 5 -droute_end_iter $route_rounds -verbose 1]
}

# Fill the free sites again and check
set fill_cells {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins
set markers 0
if {[file exists $reports/5_6_patch_drc.rpt]} {
    set handle [open $reports/5_6_patch_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "5_6_patch DRC markers: $markers"
if {$markers} {
    write_db $::env(BUILD_DIR)/5_6_patch_unclean.odb
    error "5_6_patch: the detailed route ends with $markers violations"
}
report_utilization 5_6_patch
# Extraction drops the router's patches, so the second Vt pass extracts and times the patched wires.
write_db $::env(BUILD_DIR)/5_6_patch.odb
