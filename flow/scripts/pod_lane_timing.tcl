# =============================================================================
#  pod_lane_timing.tcl : lane data delay against capture clock latency
# =============================================================================

# Arrivals at a pin by clock edge, as {clock mark} -> {rise_early rise_late
# fall_early fall_late}, with an empty entry where a transition has none.
proc pin_arrivals {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set found {}
    set pattern {\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)}
    foreach {all clock mark rise_early rise_late fall_early fall_late} \
        [regexp -all -inline $pattern $text] {
        set times {}
        foreach value [list $rise_early $rise_late $fall_early $fall_late] {
            lappend times [expr {[string is double -strict $value] ? $value : ""}]
        }
        dict set found [list $clock $mark] $times
    }
    return $found
}

# The capture flops of a lane, as {D pin, active edge} pairs. Lanes drive
# nothing but their two capture flops.
proc lane_flops {lane} {
    set flops {}
    foreach pin [get_fanout -from [get_ports $lane] -endpoints_only -flat] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "fall" : "rise"}]
        lappend flops [list [get_full_name $pin] $edge]
    }
    return [lsort -index 0 $flops]
}

# Data delay from the lane pin to a D pin, {early late} over both transitions
# and every launching edge. Port arrivals are subtracted, so any input delay
# of the constraints drops out.
proc lane_data_delay {lane data_pin scene} {
    set at_port [pin_arrivals [get_ports $lane] $scene]
    set at_pin  [pin_arrivals [get_pins $data_pin] $scene]
    set early {}
    set late  {}
    dict for {key times} $at_pin {
        if {![dict exists $at_port $key]} {
            continue
        }
        set source [dict get $at_port $key]
        foreach index {0 2} {
            set pin_early  [lindex $times $index]
            set port_early [lindex $source $index]
            if {$pin_early ne "" && $port_early ne ""} {
                lappend early [expr {$pin_early - $port_early}]
            }
            set pin_late  [lindex $times $index+1]
            set port_late [lindex $source $index+1]
            if {$pin_late ne "" && $port_late ne ""} {
                lappend late [expr {$pin_late - $port_late}]
            }
        }
    }
    if {![llength $early] || ![llength $late]} {
        error "no timed path from $lane to $data_pin at $scene"
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Clock latency of a flop's active edge from the clock pin, {early late}.
proc flop_clock_latency {data_pin edge clock scene} {
    set clock_pin [regsub {/D$} $data_pin {/CLK}]
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    if {$edge eq "rise"} {
        set key [list $clock ^]
        set index 0
        set edge_time [sta::time_sta_ui [lindex $waveform 0]]
    } else {
        set key [list $clock v]
        set index 2
        set edge_time [sta::time_sta_ui [lindex $waveform 1]]
    }
    set arrivals [pin_arrivals [get_pins $clock_pin] $scene]
    if {![dict exists $arrivals $key]} {
        error "$clock reaches no active edge at $clock_pin at $scene"
    }
    set times [dict get $arrivals $key]
    return [list [expr {[lindex $times $index] - $edge_time}] \
                 [expr {[lindex $times $index+1] - $edge_time}]]
}

# Data delay less clock latency for every capture flop of a lane, as rows of
# {lane edge data_late clock_late skew_late skew_early}.
proc lane_skew_rows {lane clock scene} {
    set rows {}
    foreach flop [lane_flops $lane] {
        lassign $flop data_pin edge
        lassign [lane_data_delay $lane $data_pin $scene] data_early data_late
        lassign [flop_clock_latency $data_pin $edge $clock $scene] clock_early clock_late
        lappend rows [list $lane $edge $data_late $clock_late \
                          [expr {$data_late - $clock_late}] [expr {$data_early - $clock_early}]]
    }
    return $rows
}

# Lane ports in index order
proc lane_ports {} {
    set names [lmap port [get_ports lane*] {get_full_name $port}]
    return [lsort -dictionary $names]
}
