# Marker cure of the patch stage

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/markers.tcl
read_db $::env(CURE_SOURCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports [file join $::env(BUILD_DIR) reports]
set drc_report $reports/5_6_patch_drc.rpt
set markers [route_markers $drc_report]

# Block each marker's layer around it
# On route-13 a spacing marker on M3, between a signal wire and the M3 pad of a VSS via stack under an M5 stripe,
# held from round 13 of the patch route to round 53. The pads stand off the M3 tracks, and the net's global route
# passes the stripe there, so routing its nets again, or moving the load beside the marker by 0.5 um, gave the same
# wire. With the marker's layer blocked over its box grown by CURE_KEEP_OUT um, the router lays the wire elsewhere.
# The blockages must exist before the session's first detailed_route, which reads them.
set keep_out [expr {round($::env(CURE_KEEP_OUT) * $units)}]
set blockages {}
foreach marker $markers {
    lassign $marker layer_name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        puts "Marker cure: no routing layer $layer_name to block at ($x0, $y0)"
        continue
    }
    lappend blockages [odb::dbObstruction_create $block $layer \
        [expr {round($x0 * $units) - $keep_out}] [expr {round($y0 * $units) - $keep_out}] \
        [expr {round($x1 * $units) + $keep_out}] [expr {round($y1 * $units) + $keep_out}]]
}

# Free the signal nets of the markers and of every instance within 3 um of one
set reach [expr {round(3.0 * $units)}]
set nets {}
foreach marker $markers {
    lassign $marker layer_name x0 y0 x1 y1 names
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
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
}
set freed 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
    }
}
puts "Marker cure: [llength $blockages] layers blocked $::env(CURE_KEEP_OUT) um around [llength $markers] markers,\
    $freed nets freed"

# Route the freed nets over all other wires
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1

# Remove the blockages and finish the stage if the route is clean
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
set markers [route_markers $drc_report]
if {[llength $markers]} {
    puts "Marker cure: [llength $markers] markers left"
    write_db $::env(CURE_TARGET)
} else {
    finish_patch $reports
}
