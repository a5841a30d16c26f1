# Floorplan of urc_lane

source $::env(FLOW_DIR)/platform.tcl
read_platform_lef
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_TOP)
set_platform_dont_use
read_constraints $::env(SDC_FILE)

# Swap flops for scan flops, so that the outline counts their area
source $::env(FLOW_DIR)/scan.tcl
scan_swap_flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Grid that macros and the core origin share
# Macro origins snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks), which keeps their M4 pins on track.
set grid_x 0.432
set grid_y 2.16
proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

# Sum standard-cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "Standard cells: %d, %.1f um2" $cell_count $cell_area]
puts [format "Macros: %.1f um2" $macro_area]

# Bank row geometry
set bank_width 16.72
set bank_height 42.0
set stack_width 33.25
set stack_height 46.8
set pair_channel 5.0
set control_band $::env(CONTROL_BAND)
set context_band $::env(CONTEXT_BAND)
set south_band $::env(SOUTH_BAND)
set row_width [expr {$control_band + 8 * (2 * $bank_width + $pair_channel) + $stack_width + $context_band}]

# Size the core from the synthesized area, unless frozen
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
    puts "Core frozen at $core_width x $core_height um"
} else {
    set core_height [expr {sqrt($core_area / $aspect)}]
    set core_width [expr {$aspect * $core_height}]
    puts [format "Core at %.0f%% and %.1f:1: %.0f um2, %.1f x %.1f um" $::env(CORE_UTILIZATION) $aspect $core_area $core_width $core_height]
    # Widen to the bank row before anything else moves.
    if {$core_width < $row_width} {
        set core_width $row_width
        set core_height [expr {$core_area / $core_width}]
        puts [format "Bank row needs %.1f um: core %.1f x %.1f um" $row_width $core_width $core_height]
    }
    set core_width [snap $core_width $grid_x]
    set core_height [snap $core_height $grid_y]
}
puts [format "Core %.3f x %.3f um, aspect %.2f:1, utilization %.1f%%" $core_width $core_height \
    [expr {$core_width / $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Create die, core and rows
set margin $grid_y
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master
set banks {}
set stack {}
set side_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
                error "bank index missing in [$inst getName]"
            }
            lappend banks [list $index $inst]
        }
        fakeram7_64x256 { lappend stack $inst }
        fakeram7_64x28 { lappend side_macros $inst }
    }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 16 || [llength $stack] != 1 || [llength $side_macros] != 2} {
    error "expected 16 banks, one 64x256 and two 64x28, found [llength $banks], [llength $stack], [llength $side_macros]"
}

# Place one macro at a snapped lower-left corner
proc put_macro {inst x y orientation} {
    global grid_x grid_y
    set x [snap $x $grid_x]
    set y [snap $y $grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-40s %-4s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# Place the banks in pairs whose pins face a shared channel
puts "Placing macros"
set row_y [expr {$core_y0 + $south_band}]
set pair_x [expr {$core_x0 + $control_band}]
foreach entry $banks {
    lassign $entry index inst
    if {$index % 2 == 0} {
        set pair_x [snap $pair_x $grid_x]
        put_macro $inst $pair_x $row_y MY
    } else {
        put_macro $inst [expr {$pair_x + $bank_width + $pair_channel}] $row_y R0
        set pair_x [expr {[snap [expr {$pair_x + $bank_width + $pair_channel}] $grid_x] + $bank_width}]
    }
}

# Place the 64x256 back to back with bank 15, pins east
set stack_inst [lindex $stack 0]
set stack_x [snap $pair_x $grid_x]
put_macro $stack_inst $stack_x $row_y MY
set stack_east [expr {$stack_x + $stack_width}]

# Stack the two 64x28 above it, east edges aligned, pins east
set side_width 14.63
set side_height 6.0
set side_y [expr {$row_y + $stack_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $side_macros] {
    set side_y [snap $side_y $grid_y]
    put_macro $inst [expr {floor(($stack_east - $side_width) / $grid_x) * $grid_x}] $side_y MY
    set side_y [expr {$side_y + $side_height}]
}

# Block placement in channels too narrow for tapped rows
set channel_limit 14.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set channels {}
foreach a $macro_boxes {
    foreach b $macro_boxes {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set overlap_y0 [expr {max($ay0, $by0)}]
        set overlap_y1 [expr {min($ay1, $by1)}]
        set overlap_x0 [expr {max($ax0, $bx0)}]
        set overlap_x1 [expr {min($ax1, $bx1)}]
        if {$bx0 >= $ax1 && $bx0 - $ax1 < $channel_limit && $overlap_y1 > $overlap_y0} {
            lappend channels [list $ax1 $overlap_y0 $bx0 $overlap_y1]
        }
        if {$by0 >= $ay1 && $by0 - $ay1 < $channel_limit && $overlap_x1 > $overlap_x0} {
            lappend channels [list $overlap_x0 $ay1 $overlap_x1 $by0]
        }
    }
}
# Keep only channels with no macro inside them
proc crosses_macro {channel boxes} {
    lassign $channel x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 - 1e-6 && $bx1 > $x0 + 1e-6 && $by0 < $y1 - 1e-6 && $by1 > $y0 + 1e-6} {
            return 1
        }
    }
    return 0
}

puts "Blocking narrow channels"
foreach channel [lsort -unique $channels] {
    lassign $channel x0 y0 x1 y1
    if {$x1 - $x0 < 1e-6 || $y1 - $y0 < 1e-6 || [crosses_macro $channel $macro_boxes]} continue
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    puts [format "  channel (%.3f, %.3f) to (%.3f, %.3f), %.3f x %.3f um" $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Cut rows at macros and tap every remaining row
# Rows narrower than a channel limit are dropped, so no row survives inside a blocked channel.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 \
    -halo_width_y 1.08 \
    -row_min_width $channel_limit

# Place pins along one edge in the given order
# Pins alternate between the two layers and are spaced evenly from start to end. Each pin runs into the die along
# its layer's direction, or the router finds no access point on it.
proc place_edge {pins edge layers start end} {
    global block dbu core_x0 core_y0 core_x1 core_y1 margin
    set count [llength $pins]
    set size [expr {$edge eq "west" ? {0.4 0.032} : {0.032 0.4}}]
    set step [expr {($end - $start) / double(max($count - 1, 1))}]
    set die [$block getDieArea]
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set offset [expr {$start + $i * $step}]
        switch $edge {
            north { set location [list $offset [expr {[$die yMax] / double($dbu)}]] }
            south { set location [list $offset 0] }
            west { set location [list 0 $offset] }
        }
        place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    puts "  $edge: $count pins on $layers from $start to $end um"
}

# Sort port bits by name and index
proc port_bits {pattern} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend found [list [regsub {\[\d+\]$} $name ""] $index $name]
        }
    }
    set names {}
    foreach bit [lsort -index 0 [lsort -integer -index 1 $found]] {
        lappend names [lindex $bit 2]
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return $names
}

# Interleave a bus by byte with its control pins in the middle
proc byte_order {bus control} {
    set bits [port_bits $bus]
    set half [expr {[llength $bits] / 2}]
    concat [lrange $bits 0 [expr {$half - 1}]] $control [lrange $bits $half end]
}

puts "Placing pins"
suppress_message PPL 70
set span_start [expr {$core_x0 + $::env(PIN_SPAN_START)}]
set span_end [expr {$core_x0 + $::env(PIN_SPAN_END)}]

# Ingress on the north edge
set ingress_control {}
foreach pattern {in_valid in_ready in_count* in_ctx* in_sop in_eop} {
    lappend ingress_control {*}[port_bits $pattern]
}
place_edge [byte_order in_data* $ingress_control] north {M5 M7} $span_start $span_end

# Egress on the south edge
set egress_control {}
foreach pattern {out_valid out_ready out_count* out_ctx* out_sop out_eop out_flags*} {
    lappend egress_control {*}[port_bits $pattern]
}
place_edge [byte_order out_data* $egress_control] south {M5 M7} $span_start $span_end

# Test, resets, clocks and AXI4-Lite on the west edge, south to north
set west_pins {}
foreach pattern {scan_in* scan_out* scan_en test_mode rst_n clk ctrl_clk ctrl_rst_n
        axil_aw* axil_w* axil_b* axil_ar* axil_r*} {
    lappend west_pins {*}[port_bits $pattern]
}
place_edge $west_pins west {M4 M6} [expr {$core_y0 + 2.0}] [expr {$core_y1 - 2.0}]

# Check that every port was placed
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

check_macros
write_db $::env(BUILD_DIR)/2_floorplan.odb
