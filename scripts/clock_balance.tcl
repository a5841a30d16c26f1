# Clock tree balance of urc_lane

# Register clock pin names and their latency in ps at each corner
proc clock_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set found {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict set found [sta::get_full_name $pin] $corner [sta::time_sta_ui $time]
        }
    }
    return $found
}

# Register instances on each side of the paths from one clock to the other
proc crossing_registers {from to} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint]
    set launches {}
    set captures {}
    foreach path_end $ends {
        set pins [[$path_end path] pins]
        lappend captures [get_full_name [get_cells -of_objects [lindex $pins 0]]]
        foreach pin [lreverse $pins] {
            if {[get_property $pin is_register_clock]} {
                lappend launches [get_full_name [get_cells -of_objects $pin]]
                break
            }
        }
    }
    return [list [lsort -unique $launches] [lsort -unique $captures]]
}

# Mean, spread and count of the latencies of the given registers at one corner
proc latency_summary {latencies corner {instances {}}} {
    set wanted {}
    foreach instance $instances {
        dict set wanted $instance 1
    }
    set values {}
    dict for {pin corners} $latencies {
        if {[llength $instances] && ![dict exists $wanted [regsub {/[^/]+$} $pin {}]]} continue
        if {[dict exists $corners $corner]} {
            lappend values [dict get $corners $corner]
        }
    }
    if {![llength $values]} {
        return {0 0 0 0}
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $minimum $mean $maximum]
}

# Crossing registers of clk and ctrl_clk, as a dict by clock
proc crossing_instances {} {
    lassign [crossing_registers clk ctrl_clk] core_launch control_capture
    lassign [crossing_registers ctrl_clk clk] control_launch core_capture
    dict set found clk [lsort -unique [concat $core_launch $core_capture]]
    dict set found ctrl_clk [lsort -unique [concat $control_launch $control_capture]]
    return $found
}

# Mean latency of one clock at its crossing registers, in ps by corner
proc crossing_means {clock crossing} {
    set latencies [clock_latencies $clock]
    set means {}
    foreach corner {slow fast} {
        dict set means $corner [lindex [latency_summary $latencies $corner [dict get $crossing $clock]] 2]
    }
    return $means
}

# SRAM clock pin names and their latency in ps at each corner
proc sram_latencies {clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins -quiet "[$inst getName]/clk"]
        if {$pin eq ""} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $clock]} continue
        dict for {corner time} [dict get $arrivals $clock] {
            dict set found [get_full_name $pin] $corner [sta::time_sta_ui $time]
        }
    }
    return $found
}

# Print insertion delay, skew and crossing balance at each corner
proc report_clock_balance {} {
    set crossing [crossing_instances]
    foreach clock {clk ctrl_clk} {
        set latencies($clock) [clock_latencies $clock]
    }
    set srams [sram_latencies clk]
    foreach corner {slow fast} {
        puts "Clock balance at $corner (ps)"
        puts [format "  %-9s %-9s %9s %8s %8s %8s %8s" clock registers count min mean max skew]
        foreach clock {clk ctrl_clk} {
            foreach {label instances} [list all {} crossing [dict get $crossing $clock]] {
                lassign [latency_summary $latencies($clock) $corner $instances] count minimum mean maximum
                puts [format "  %-9s %-9s %9d %8.1f %8.1f %8.1f %8.1f" $clock $label $count $minimum $mean $maximum \
                    [expr {$maximum - $minimum}]]
                set crossing_mean($clock) $mean
            }
        }
        lassign [latency_summary $srams $corner] count minimum mean maximum
        puts [format "  %-9s %-9s %9d %8.1f %8.1f %8.1f %8.1f" clk SRAM $count $minimum $mean $maximum \
            [expr {$maximum - $minimum}]]
        set offset [expr {$crossing_mean(ctrl_clk) - $crossing_mean(clk)}]
        puts [format "  ctrl_clk against clk at the crossing registers: %+.1f ps (target within 10)" $offset]
    }
}

# Print the worst clock-pin slew of the registers at the slow corner, and how many exceed the limit
# The specification's limit on ASAP7 is 60 ps at typical; the slow corner's slew is the pessimistic stand-in here.
proc report_clock_slew {{limit 60.0}} {
    foreach clock {clk ctrl_clk} {
        set worst 0.0
        set worst_pin ""
        set over 0
        set count 0
        dict for {name corners} [clock_latencies $clock] {
            set slew [get_property [get_pins $name] slew_max]
            incr count
            if {$slew > $limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
        }
        puts [format "  %s clock-pin slew at slow: worst %.1f ps at %s, %d of %d pins over %.0f ps" $clock $worst \
            $worst_pin $over $count $limit]
    }
}

# Load a database when run on its own
if {[info exists ::env(DATABASE)]} {
    source $::env(FLOW_DIR)/platform.tcl
    read_db $::env(DATABASE)
    set_platform_rc
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    report_clock_balance
    report_clock_slew
}
