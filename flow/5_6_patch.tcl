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

# Finish the stage, or leave the markers to sessions of their own
# The router reads the design from the database once a session, so a blockage added after the first detailed_route
# goes unseen: on clean-1 the route around the marker with a blockage repeated the counts of the route without one.
# Where markers are left, the stage saves its database and make runs flow/5_6_cure.tcl on it in fresh sessions.
source $::env(FLOW_DIR)/markers.tcl
set markers [route_markers $reports/5_6_patch_drc.rpt]
if {[llength $markers]} {
    write_db $::env(BUILD_DIR)/5_6_patch_markers.odb
    puts "5_6_patch: [llength $markers] markers left for the cure sessions"
} else {
    finish_patch $reports
}
