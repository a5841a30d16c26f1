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

# Put the SRAM clock pins behind a buffer of their own
# On clk itself the tree builder clocks the macros from a macro tree of their own, well ahead of the registers that
# they talk to. Behind a buffer they form a subtree like that of a clock gate, whose latency the builder balances.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [$inst findITerm clk]
    }
}
set sram_net [odb::dbNet_create $block sram_clock]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] sram_clock_root]
[$sram_root findITerm A] connect [[lindex $sram_pins 0] getNet]
[$sram_root findITerm Y] connect $sram_net
set sum_x 0
set sum_y 0
foreach iterm $sram_pins {
    $iterm disconnect
    $iterm connect $sram_net
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
}
$sram_root setLocation [expr {$sum_x / [llength $sram_pins]}] [expr {$sum_y / [llength $sram_pins]}]
$sram_root setPlacementStatus PLACED
detailed_placement
global_connect
puts "Put [llength $sram_pins] SRAM clock pins behind sram_clock_root"

# Build the clk and ctrl_clk trees from BUFx12
# A tree without a non-default rule avoids ODB-0445 in the timing repair that follows. With small gate clones, the
# gates drive their registers directly, and only the roots get a tree.
set tree_options {}
if {!$::env(CTS_GATE_TREES)} {
    lappend tree_options -clk_nets {clk ctrl_clk sram_clock}
}
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    {*}$tree_options

# Buffer each SRAM clock pin at the pin
# A macro's clock pin takes 25 fF, and ten of them on one net arrived 314 ps after its driver.
set dbu [$block getDbUnitsPerMicron]
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
        -load_pins [sta::find_pin "[[$iterm getInst] getName]/clk"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_pin -net_name sram_clock_pin_net
}

# Feed the SRAM tree from higher up until the macros lead the registers
# The tree builder matches the SRAM subtree to the registers, and the pin buffers then add about 40 ps. Each step
# moves the SRAM root's input one level up the clk tree.
source $::env(FLOW_DIR)/clock_skew.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
set skew_target [arrival_quantile clk slow 0.98]
for {set level 0} {$level < 4} {incr level} {
    estimate_parasitics -placement
    report_worst_slack -max
    set latest 0.0
    dict for {pin corners} [sram_latencies clk] {
        set latest [expr {max($latest, [dict get $corners slow])}]
    }
    puts [format "  SRAM clocks end at %.1f ps against a target of %.1f ps" $latest [expr {$skew_target - 30.0}]]
    if {$latest <= $skew_target - 30.0} break
    set feed [[$sram_root findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set upper [[[$driver getInst] findITerm A] getNet]
    [$sram_root findITerm A] disconnect
    [$sram_root findITerm A] connect $upper
    puts "  SRAM root now fed from [$upper getName]"
}

# Delay the early clock gates, then the early register leaves, to the latest 2% of clk
# The tree builder balances the gated subtrees only coarsely (229 ps of skew in cts-2). A gate is delayed as a whole
# first, so that its clock moves with its registers. Each pass measures again, since no gate or leaf gets more cells
# than fit below the target.
report_clock_spread clk
estimate_parasitics -placement
set skew_target [arrival_quantile clk slow 0.98]
delay_early_gates clk $skew_target BUFx4_ASAP7_75t_L 22.0
foreach pass {1 2 3} {
    if {![delay_early_leaves clk $skew_target BUFx4_ASAP7_75t_L 22.0]} break
}
report_clock_spread clk

# Bring each SRAM clock to 30 ps ahead of the registers
# The macros need 50 ps of hold at their inputs, which an early clock gives at the cost of 30 ps of setup.
set sram_target [expr {$skew_target - 30.0}]
foreach pass {1 2} {
    estimate_parasitics -placement
    report_worst_slack -max
    dict for {pin corners} [sram_latencies clk] {
        set stages [expr {int(floor(($sram_target - [dict get $corners slow]) / 22.0))}]
        if {$stages >= 1} {
            delay_pin $pin BUFx4_ASAP7_75t_L $stages
        }
    }
}
report_sram_spread

# Delay ctrl_clk at its root until it meets clk at the crossing registers
# The ctrl_clk tree holds a few dozen registers beside the west edge, so it arrives far ahead of clk. An SLVT chain
# alone ended 8 ps early at SS and 14 ps late at FF (cts-2), since the clk tree slows more from fast to slow. The
# chain mixes SLVT and LVT stages so that it meets clk at both corners.
set ::clock_tree_built 1
balance_control_clock

# Time with the built tree
# The SDC reads the registers' mean arrival for its port budgets once the tree is built.
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_balance
report_clock_slew
report_cts

# Save the tree before repair
write_db $::env(BUILD_DIR)/5_1_cts_tree.odb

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

# Hang the SRAMs on the register tree
# The macros' own tree spans the strip with wires of up to 65 fF, and with global-route parasitics it arrived 150 ps
# later than this stage estimated, so that the macros missed hold by 134 ps (grt-4). Each SRAM's pin buffer is fed
# from a nearby net of the register tree instead, whose short wire the placement estimate reads well, and the SRAM
# clocks are brought to 30 ps ahead of the registers' mean. The separate tree, which then drives nothing, is removed.
set sram_target [expr {[clock_mean clk slow] - 30.0}]
hang_srams_on_tree clk $sram_target
remove_unloaded_buffers
delay_srams clk $sram_target BUFx4_ASAP7_75t_L 22.0
detailed_placement
report_sram_spread

# Report timing and utilization with placement parasitics
estimate_parasitics -placement
report_clock_balance
report_clock_slew
report_stage_timing 5_1_cts
report_design_area
report_utilization 5_1_cts

write_db $::env(BUILD_DIR)/5_1_cts.odb
