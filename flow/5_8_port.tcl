# Port-window stage of urc_lane on its routed database

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/port_window.tcl
source scripts/clock_balance.tcl
read_rvt_views
read_db $::env(BUILD_DIR)/5_7_vt.odb
set_platform_rc
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Time both corners on the patch stage's wires
# The second Vt pass changed no wire, so the patch stage's extraction holds but for the nets of trimmed cells below.
read_routed_spef $::env(BUILD_DIR)/5_6_patch.spef
report_stage_timing 5_8_port_before

# Bring late port registers well inside the port window
# Sign-off holds every register on a port path within 50 ps of the mean register arrival at each corner. route-12p
# left the reset synchronizer's second stage 59.5 ps late at SS, below five leaf buffers at the end of a 66 um clock
# wire. Its clock path is sped up by Vt to 40 ps or less at SS and FF, which leaves room for TT, which the flow does not
# time. The climb stops below any buffer with more than 100 registers under it, so that no large part of the tree moves.
set over [speed_late_port_clocks clk 50.0 10.0 100 $::env(SETUP_MARGIN_PS) $::env(HOLD_MARGIN_PS)]

# Trim hold delay cells that cost setup
# clean-1's sign-off read setup 17.5 ps short at SS in func from out_ready into 26 enables of the egress clock gates,
# through one HB4xp67 (163 ps at SS) whose paths kept 88 ps of hold slack at FF, and it read that path 12.8 ps worse
# than the flow. Each delay cell on a path within 15 ps of the setup margin is swapped for the fastest narrower cell
# that keeps the hold slack through it 15 ps over the hold margin. The cell keeps its origin, and its nets are routed
# again over all other wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05
global_route -start_incremental
set setup_aim [expr {$::env(SETUP_MARGIN_PS) + 15.0}]
set hold_floor [expr {$::env(HOLD_MARGIN_PS) + 15.0}]
set delay_cells {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_aim] {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {[regexp {^HB[1-4]xp67_ASAP7_75t_} [get_property [get_lib_cells -of_objects $inst] name]]} {
            dict set delay_cells [get_full_name $inst] $inst
        }
    }
}
set trimmed {}
dict for {name inst} $delay_cells {
    set master [get_property [get_lib_cells -of_objects $inst] name]
    regexp {_ASAP7_75t_(\w+)$} $master -> flavor
    set width [[[ord::get_db] findMaster $master] getWidth]
    set before [get_property [get_pins $name/Y] slack_max]
    set kept $master
    foreach option {BUFx2 HB1xp67 HB2xp67 HB3xp67} {
        set candidate ${option}_ASAP7_75t_$flavor
        set candidate_master [[ord::get_db] findMaster $candidate]
        if {$candidate_master eq "NULL" || [$candidate_master getWidth] >= $width} continue
        replace_cell $inst $candidate
        if {[get_property [get_pins $name/Y] slack_min] >= $hold_floor} {
            set kept $candidate
            break
        }
    }
    if {[get_property [get_lib_cells -of_objects $inst] name] ne $kept} {
        replace_cell $inst $kept
    }
    if {$kept ne $master} {
        lappend trimmed $name
        puts [format "trim: %s from %s to %s, setup through it %.1f ps to %.1f ps, hold %.1f ps" $name $master \
            $kept $before [get_property [get_pins $name/Y] slack_max] [get_property [get_pins $name/Y] slack_min]]
    }
}
puts "trim: [llength $trimmed] of [dict size $delay_cells] delay cells on paths under $setup_aim ps trimmed"
global_route -end_incremental

# Route the trimmed cells' nets again
if {[llength $trimmed]} {
    set block [ord::get_db_block]
    foreach name $trimmed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    detailed_route -output_drc $reports/5_8_port_drc.rpt -droute_end_iter 30 -verbose 1
    set handle [open $reports/5_8_port_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
    puts "5_8_port DRC markers: $markers"
    if {$markers} {
        error "5_8_port: the route of the trimmed cells' nets ends with $markers violations"
    }
    filler_placement [lmap flavor {L R SL} { string cat FILLERxp5_ASAP7_75t_ $flavor }]
    check_placement -verbose
    global_connect
    check_supply_pins
    read_routed_spef $::env(BUILD_DIR)/5_6_patch.spef
}
report_stage_timing 5_8_port
if {$over} {
    error "5_8_port: $over port registers stay over the 50 ps window"
}
report_utilization 5_8_port
write_db $::env(BUILD_DIR)/5_8_port.odb
