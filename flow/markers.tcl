# Marker procedures of the patch stage

# Markers of a report from detailed_route, each as {layer x0 y0 x1 y1 nets} in um
proc route_markers {report} {
    if {![file exists $report]} {
        return {}
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers {}
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> \
            x0 y0 x1 y1 layer]} {
            error "route_markers: no bbox in the entry '[string trim $entry]' of $report"
        }
        set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $entry] { set name }]
        lappend markers [list $layer $x0 $y0 $x1 $y1 $nets]
    }
    return $markers
}

# Fill the free sites again, check, and write the stage's database
# Extraction drops the router's patches, so the second Vt pass extracts and times the patched wires.
proc finish_patch {reports} {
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
    write_db $::env(BUILD_DIR)/5_6_patch.odb
}
