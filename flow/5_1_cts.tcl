# Clock tree of urc_lane

source $::env(FLOW_DIR)/platform.tcl
source scripts/clock_balance.tcl
read_db $::env(BUILD_DIR)/4_place.odb
set_platform_dont_use
set_platform_rc
read_constraints $::env(SDC_FILE)

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um fits the lower layers, while the trunks run on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers that they talk to,
# so they join the register tree once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "Detached [llength $sram_clock_pins] SRAM clock pins"

# Build the clk and ctrl_clk trees from BUFx12
# A tree without a non-default rule avoids ODB-0445 in the timing repair that follows.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none

# Find the leaf nets of a clock's ungated tree, with their driver's location
proc tree_leaves {port} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                # The tree builder's dummy loads are buffers with an open output.
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match DFF* $master] || [string match SDFH* $master]} {
                incr registers
            }
        }
        if {$registers} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lassign [$driver getAvgXY] found x y
                lappend leaves [list $net $x $y]
            }
        }
    }
    return $leaves
}

# Give each SRAM clock pin a leaf buffer of its own, beside the nearest register leaf
# A pin hung on a register leaf adds its wire and load there and arrives 80 ps after the registers. A buffer at the
# pin itself stretches the level above across the bank row, and one on that level directly slows the whole branch.
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clock_pins {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf [tree_leaves $port] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            set best_distance $distance
        }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    $iterm connect $parent
    set pin_name "[[$iterm getInst] getName]/clk"
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin_name] -location $best_location \
        -buffer_name sram_clock_leaf -net_name sram_clock_leaf
    puts [format "  %s fed from %s beside %s, %.1f um away" $pin_name [$parent getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# Offset of ctrl_clk against clk at the crossing registers, in ps by corner
proc crossing_offsets {crossing} {
    global core_means
    estimate_parasitics -placement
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
proc delay_control_clock {stages cell} {
    global block root_location
    for {set i 0} {$i < $stages} {incr i} {
        set root_net [[$block findBTerm ctrl_clk] getNet]
        insert_buffer -net [$root_net getName] -buffer_cell $cell -location $root_location \
            -buffer_name ctrl_clk_delay -net_name ctrl_clk_delay
    }
}

# Delay ctrl_clk at its root until it meets clk at the crossing registers
# The ctrl_clk tree holds a few dozen registers beside the west edge, so it arrives far ahead of clk. The chain is
# SLVT, whose delay scales from slow to fast like that of the wire-heavy clk tree, where LVT would part by 25 ps.
set ::clock_tree_built 1
estimate_parasitics -placement
set crossing [crossing_instances]
set core_means [crossing_means clk $crossing]
set dbu [$block getDbUnitsPerMicron]
set root_box [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
set root_location [list [expr {[$root_box xMax] / double($dbu) + 2.0}] [expr {[$root_box yMin] / double($dbu)}]]
crossing_offsets $crossing

# Measure the step of a long and a short delay stage
# The first stage also takes the long wire from the port off the port's weak driver, so it is not counted.
set long_cell BUFx4_ASAP7_75t_SL
set short_cell BUFx2_ASAP7_75t_SL
delay_control_clock 1 $long_cell
set first [crossing_offsets $crossing]
delay_control_clock 2 $long_cell
set second [crossing_offsets $crossing]
delay_control_clock 1 $short_cell
set third [crossing_offsets $crossing]

# Choose the stage counts that leave the smaller offset at the worse corner
set best_offset 1e9
for {set long 0} {$long <= 40} {incr long} {
    for {set short 0} {$short <= 2} {incr short} {
        set worst 0.0
        foreach corner {slow fast} {
            set long_step [expr {([dict get $second $corner] - [dict get $first $corner]) / 2.0}]
            set short_step [expr {[dict get $third $corner] - [dict get $second $corner]}]
            set offset [expr {[dict get $third $corner] + $long * $long_step + $short * $short_step}]
            set worst [expr {max($worst, abs($offset))}]
        }
        if {$worst < $best_offset} {
            set best_long $long
            set best_short $short
            set best_offset $worst
        }
    }
}
puts [format "Adding %d long and %d short ctrl_clk delay stages, %.1f ps expected at the worse corner" \
    $best_long $best_short $best_offset]
delay_control_clock $best_long $long_cell
delay_control_clock $best_short $short_cell
crossing_offsets $crossing

# Time with the built tree
# The SDC reads the registers' mean arrival for its port budgets once the tree is built.
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_balance
report_cts

# Repair setup, then hold at both corners
# The 10 ps hold margin covers the macros' typical-only view and the drop in hold once the lane is timed flat in the chip.
repair_timing -setup -skip_last_gasp
# Free the platform's delay cells for hold only. The macros' 50 ps input hold needs several stages at each of about
# 1,500 pins, which plain buffers multiply past the repair's buffer limit.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report timing and utilization with placement parasitics
estimate_parasitics -placement
report_clock_balance
report_stage_timing 5_1_cts
report_design_area
report_utilization 5_1_cts

write_db $::env(BUILD_DIR)/5_1_cts.odb
