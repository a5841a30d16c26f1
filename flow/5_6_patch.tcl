# Timing patch of urc_lane on its routed database

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/eco.tcl
source scripts/clock_balance.tcl
read_rvt_views
read_db $::env(BUILD_DIR)/5_5_vt.odb
set_platform_rc
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Time both corners on the repair stage's wires
# The Vt stage changed no wire, so the repair stage's extraction still holds.
read_routed_spef $::env(BUILD_DIR)/5_4_eco.spef
report_stage_timing 5_6_patch_before

# Open the routed database for edits
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05
remove_fillers
global_route -start_incremental
set snapshot [netlist_snapshot]
set clock_pins [clock_net_pins]

# Put repeaters evenly along driver-to-load wires, one for every `step` um and at most three
proc insert_repeaters {wires step} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set repeaters 0
    dict for {load_name driver_name} $wires {
        set points {}
        foreach name [list $driver_name $load_name] {
            set pin [sta::find_pin $name]
            set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
            lassign [$iterm getAvgXY] found x y
            lappend points [expr {$x / $dbu}] [expr {$y / $dbu}]
        }
        lassign $points x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {min(3, int($length / $step))}]
        if {$count < 1} continue
        set load [sta::find_pin $load_name]
        for {set k $count} {$k >= 1} {incr k -1} {
            set iterm [[sta::sta_to_db_inst [$load instance]] findITerm [get_property $load lib_pin_name]]
            set share [expr {double($k) / ($count + 1)}]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $load \
                -location [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]] \
                -buffer_name long_wire_patch -net_name long_wire_patch_net
            incr repeaters
            set input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
            set load [sta::find_pin [string map {\\ ""} [$input getName]]]
        }
        puts [format "repeaters: %s to %s, %.1f um, %d repeaters" $driver_name $load_name $length $count]
    }
    return $repeaters
}

# Bring late port registers back within the port window
advance_late_port_registers clk 35.0

# Split the gate clones that drive slow clock pins
# A clone drives up to eight registers, which placement spread over up to 92 um (route-5b: u_segment.u_x_gate
# .u_icg_split20, 92.6 ps of clock slew at SS, where the limit is 60 ps at TT), and upsizing stopped at ICGx5. The
# half of its registers on the side away from the clone moves to a copy of the clone placed at their centre, and the
# clone moves to the centre of the half that it keeps.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clones {}
dict for {pin_name corners} [clock_latencies clk] {
    set pin [get_pins $pin_name]
    if {[get_property $pin slew_max] <= 60.0} continue
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict set clones [[$driver getInst] getName] [$driver getInst]
    }
}
set touched_nets {}
dict for {name gate} $clones {
    set net [[$gate findITerm GCLK] getNet]
    lassign [[$gate findITerm GCLK] getAvgXY] found gx gy
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 4} continue
    set sinks [lsort -integer -index 0 $sinks]
    set half [expr {[llength $sinks] / 2}]
    set parts {}
    foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
        set cx [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 0 }]] / double([llength $part])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / double([llength $part])}]
        lappend parts [list [expr {abs($cx - $gx) + abs($cy - $gy)}] $cx $cy $part]
    }
    lassign [lsort -real -index 0 $parts] near_part far_part
    lassign $near_part near_distance near_x near_y
    lassign $far_part far_distance far_x far_y far
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_far]
    foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set far_net [odb::dbNet_create $block ${name}_far_gclk]
    $far_net setSigType CLOCK
    [$copy findITerm GCLK] connect $far_net
    foreach sink $far {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $far_net
    }
    $copy setLocation [expr {int($far_x)}] [expr {int($far_y)}]
    $copy setPlacementStatus PLACED
    $gate setLocation [expr {int($near_x)}] [expr {int($near_y)}]
    lappend touched_nets $net
    puts [format "clock patch: %s keeps %d registers, %d move to %s, %.1f um away" $name \
        [expr {[llength $sinks] - [llength $far]}] [llength $far] [$copy getName] [expr {$far_distance / $dbu}]]
}
puts "clock patch: [dict size $clones] gate clones split"

# Put repeaters on the long wires of failing setup paths
# Placement left some two-pin wires of over 100 um on these paths, and the slow edge at their far end costs the next
# gate more than a repeater does (route-5b: place11135 drives 139 um into an OR4x1 that then takes 195 ps). A wire
# longer than 50 um gets one repeater for every 50 um, spread evenly between driver and load, and drives that load
# alone.
set wires {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
        -slack_max 5.0] {
    set pins [[$path_end path] pins]
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
        set load [lindex $pins $i]
        set driver [lindex $pins [expr {$i + 1}]]
        if {[get_property $load is_register_clock] || [get_property $driver is_register_clock]} break
        if {[get_property $load direction] ne "input" || [get_property $driver direction] ne "output"} continue
        if {[$load is_top_level_port] || [$driver is_top_level_port]} continue
        dict set wires [get_full_name $load] [get_full_name $driver]
    }
}
set repeaters [insert_repeaters $wires 50.0]
puts [format "setup patch: %d repeaters, setup WNS %s ps at slow" $repeaters \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 1]]

# Swap what still fails setup to SLVT
# Slew is not patched here. In route-5c, 57 split buffers and 5 repeaters for slew went into the densest block of the
# core (x 120 to 180 um, y 60 to 100 um), and the router stalled there at about 2,500 violations.
swap_critical_vt 30 4

# Repair hold with delay cells
# Late port registers that move earlier launch earlier too, and the next flop of their scan chain then misses hold
# (a first try on route-5b's database read -89 ps at FF after the moves).
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5

# Put delay cells ahead of the endpoints that still miss hold
# The Vt stage and the repair leave a few endpoints short, such as a scan output wired straight into the next SI
# (route-5b: -9.6 ps at FF). A cell goes in beside the endpoint, sized to the shortfall, only where the endpoint
# keeps setup slack for it, and a pass adds at most one cell an endpoint.
set patched 0
for {set pass 1} {$pass <= 6} {incr pass} {
    set ends [find_timing_paths -path_delay min -scenes {fast slow} -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 3.0]
    set shortfalls {}
    foreach path_end $ends {
        set name [get_full_name [$path_end pin]]
        set need [expr {3.0 - [sta::time_sta_ui [$path_end slack]]}]
        if {![dict exists $shortfalls $name] || [dict get $shortfalls $name] < $need} {
            dict set shortfalls $name $need
        }
    }
    set added 0
    dict for {pin_name need} $shortfalls {
        set pin [sta::find_pin $pin_name]
        if {[$pin is_top_level_port]} continue
        lassign [expr {$need > 40.0 ? {HB4xp67 130.0} : $need > 20.0 ? {HB3xp67 100.0} : \
            $need > 10.0 ? {HB2xp67 70.0} : {HB1xp67 50.0}}] cell room
        if {[get_property $pin slack_max] < $room} {
            puts [format "hold patch: %s keeps too little setup slack for %s (%.1f ps short)" $pin_name $cell $need]
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell ${cell}_ASAP7_75t_L -load_pins $pin \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name hold_patch -net_name hold_patch_net
        incr added
    }
    incr patched $added
    puts [format "hold patch pass %d: %d endpoints under 3 ps, %d cells added, hold WNS %s ps fast, %s ps slow" \
        $pass [dict size $shortfalls] $added \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 1] \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] min] 1]]
    if {!$added} break
}

# Place the new cells and route their nets
place_changed_cells $snapshot
global_route -end_incremental -verbose
set changed [changed_cells $snapshot]
dict for {name kind} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched_nets [$iterm getNet]
        }
    }
}
set destroyed 0
foreach net [lsort -unique $touched_nets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "hold patch: $patched cells, [dict size $changed] changed cells, $destroyed wires destroyed"

# Route in detail, and route again around any pin that the router finds without access
# A detailed route of the touched nets stopped on pins without access points (DRT-1231) in three tries of four
# (route-5c), each time on another untouched pin at the start of the second round, about ten minutes in. A failed
# try frees the nets of every cell within 2 um of the pin, and the last try lays every signal wire again, keeping
# those of the clock nets that no edit touched, as the repair stage does.
set attempts [expr {[dict size $changed] ? 4 : 0}]
set margin [expr {int(2.0 * $dbu)}]
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log $reports/5_6_patch_route_$attempt.log
    set failed [catch {tee -file $log [list detailed_route -output_drc $reports/5_6_patch_drc.rpt \
        -drc_report_iter_step 5 -verbose 1]} error]
    if {!$failed} break
    set handle [open $log]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $found] || $attempt == $attempts} {
        error $error
    }
    if {$attempt == $attempts - 1} {
        puts "Pin [lindex $found 1] had no access point, so every signal wire is laid again"
        unroute_signal_nets $clock_pins $snapshot
        continue
    }
    foreach {line pin} $found {
        set box [[[$block findITerm $pin] getInst] getBBox]
        set freed 0
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin || \
                    [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr freed
                }
            }
        }
        puts "Routing again $freed nets around $pin, which had no access point"
    }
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
report_utilization 5_6_patch
write_db $::env(BUILD_DIR)/5_6_patch.odb
