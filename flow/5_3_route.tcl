# Detailed route of urc_lane

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(BUILD_DIR)/5_2_grt.odb
set_platform_rc
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports
if {![grt::have_routes]} {
    error "5_2_grt.odb holds no global route"
}

# Fill every free site, taps kept
# Fill goes in ahead of the router, because decap cells added after routing can break spacing to its wires.
# The lane holds cells of all three flavors, and each needs fill of its own implant beside it.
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

# Route in detail on M2 to M7
# This route serves the repair stage's extraction only: that stage lays every signal wire again. Its first eight
# rounds took 35 minutes of route-5's 1 h 44 min and left 683 violations, which change the extracted wires little, so
# the route stops after FIRST_ROUTE_ROUNDS rounds. The repair stage's own route runs until it is clean.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $reports/5_3_route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $::env(FIRST_ROUTE_ROUNDS) \
    -verbose 1

# Check antennas and opens
# The ASAP7 technology LEF states no antenna rules, so this check is expected to find nothing.
check_antennas -report_file $reports/5_3_route_antennas.rpt
set markers 0
if {[file exists $reports/5_3_route_drc.rpt]} {
    set handle [open $reports/5_3_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "5_3_route DRC markers: $markers"

write_db $::env(BUILD_DIR)/5_3_route.odb
