# Hand-off views of urc_lane

set corner $::env(HANDOFF_CORNER)
set final [file join $::env(BUILD_DIR) 6_final]
set handoff [file join $::env(BUILD_DIR) handoff]
file mkdir $handoff

# Read one corner's Liberty, as the flow does for both
# Each corner is written in a session of its own, because with both loaded the fast view takes the slow clock-to-output.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
# The Vt stage leaves cells on all three flavours, so RVT is read whole. The kit holds two fast SIMPLE RVT views; the
# older one matches the date of the others.
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}
read_db $final.odb

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/urc_lane.lef
}

# Write the model's constraints without port drivers
# write_timing_model counts a port's driving cell into every arc that starts there, the clock ports' into all of
# them, so the views are written from a copy of the SDC without set_driving_cell.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set model_sdc $handoff/urc_lane_model.sdc
set target [open $model_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $target

# Time with the built tree and the final stage's parasitics
# ASAP7 ships one set of extraction rules, so the final stage's SPEF serves both corners. It is read before the SDC,
# so that the port budgets count from the routed clock arrival, and again after it, because a load set after the
# parasitics is timed wrongly until then.
set ::clock_tree_built 1
read_spef $final.spef
read_sdc $model_sdc
read_spef $final.spef
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the corner's timing view
write_timing_model -library_name urc_lane_$corner -cell_name urc_lane $handoff/urc_lane_$corner.lib
puts "Wrote the $corner views in $handoff"
