# =============================================================================
#  path_groups.tcl : worst slack of the flat block by path group
# =============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set mode   $::env(FLAT_MODE)
set grade  $::env(FLAT_GRADE)
set period $::env(CORE_PERIOD_PS)
set output $::env(FLAT_DIR)/path_groups_${grade}_${mode}_$flat_corner.txt

set near_setup $::env(PATH_GROUP_SETUP_NEAR)
set near_hold  $::env(PATH_GROUP_HOLD_NEAR)

proc fail {message} {
    puts "path_groups: $message"
    exit 1
}

# The core_clk inputs of the forwarded trees' muxes are disabled ahead of
# the constraints, as in the flat timing
if {$mode eq "func"} {
    foreach instance $pod_instances {
        set write_mux [get_cells -quiet $instance/u_front.u_capture.u_clock_mux.*]
        foreach pin [get_pins -quiet -of_objects $write_mux -filter "direction == input"] {
            set sources [get_fanin -to $pin -flat -startpoints_only]
            if {"core_clk" in [lmap source $sources {get_full_name $source}]} {
                set_disable_timing $pin
            }
        }
    }
}

set ::mode $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
#  Pod exceptions
# -----------------------------------------------------------------------------

# The same exceptions as the flat timing's, so that both time the same paths
set async_delay $::async_delay

if {$mode eq "func"} {
    foreach clock [get_clocks fwd_clk*] {
        set_max_delay $async_delay -ignore_clock_latency -from $clock -to [get_clocks core_clk]
        set_max_delay $async_delay -ignore_clock_latency -from [get_clocks core_clk] -to $clock
        set_false_path -hold -from $clock -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks core_clk] -to $clock
    }
}
set_max_delay $async_delay -ignore_clock_latency -from [get_ports fwd_rst_n*]
set_false_path -hold -from [get_ports fwd_rst_n*]

flat_read_parasitics

# -----------------------------------------------------------------------------
#  Path groups
# -----------------------------------------------------------------------------

# Each group: name, modes, check, the from/through/to filter as object type
# and patterns, and the share of the core period that the top keeps after the
# pods, where the group has one. Every pattern must match an object, and
# every group must find a timed path.
set groups {
    {"up_tready to upload registers"    func  setup {-from {ports up_tready} -to {cells u_upload.*}} {}}
    {"P2 hits to seq_hit"               func  setup {-from {cells u_pod*/u_terms.p2_hit*} -to {ports seq_hit*}} 0.20}
    {"P4 write bus to P5 registers"     func  setup {-through {pins {u_pod*/rec_valid* u_pod*/rec_data*}}
                                                  -to {cells u_store.g_pair*.u_pair.p5_*}} {}}
    {"Clock gates, top"                 func  setup {-to {pins *.u_icg/ENA}} {}}
    {"Clock gates, pods"                func  setup {-to {pins u_pod*/*.u_icg/ENA}} {}}
    {"Into SRAM pins"                   func  setup {-to {pins {u_store.g_pair*.u_sram_*.u_macro/*_in*}}} {}}
    {"ring_clk to core_clk"             func  setup {-from {clocks ring_clk} -to {clocks core_clk}} {}}
    {"core_clk to ring_clk"             func  setup {-from {clocks core_clk} -to {clocks ring_clk}} {}}
    {"P3 thresholds"                    func  setup {-to {cells {u_pod*/u_qualifier.threshold* u_pod*/u_qualifier.compare_*}}} {}}
    {"P3 skip count and decision"       func  setup {-to {cells {u_pod*/u_qualifier.skip* u_pod*/u_qualifier.p3_valid*
                                                                 u_pod*/u_qualifier.lost_pending*
                                                                 u_pod*/u_qualifier.slot*_record*}}} {}}
    {"P1 term compare"                  func  setup {-to {cells u_pod*/u_terms.g_state_data*}} {}}
    {"Acquisition sequence"             func  setup {-from {clocks core_clk} -to {cells g_acquisition*.u_acquisition.*}} {}}
    {"Upload control"                   func  setup {-from {cells {u_registers.* u_upload.*}} -to {cells u_upload.*}} {}}
    {"Ring requests into read data"     func  setup {-from {cells {u_ring_node.request_seen* u_ring_node.busy*
                                                                   u_ring_node.u_request_sync.*}}
                                                  -to {cells u_registers.access_rdata*}} {}}
    {"Reset synchronizer outputs"       func  setup {-from {cells {*reset_sync.* u_pod*/*reset_sync.*}}} {}}
    {"Pod FIFO crossings"               func  setup {-from {clocks fwd_clk*} -to {clocks core_clk}} {}}
    {"Scan ports, static"               func  setup {-to {ports scan_out*}} {}}
    {"Resets"                           {func shift} setup {-from {ports {core_rst_n ring_rst_n fwd_rst_n*}}} {}}
    {"up_tready, hold"                  func  hold  {-from {ports up_tready}} {}}
    {"Ring inputs, hold"                func  hold  {-from {ports ring_in_*}} {}}
    {"Sequencer marks, hold"            func  hold  {-from {ports seq_mark*}} {}}
}

proc resolve {type patterns} {
    set objects {}
    foreach pattern $patterns {
        set found [get_$type -quiet $pattern]
        if {[llength $found] == 0} {
            fail "no $type match $pattern"
        }
        lappend objects {*}$found
    }
    return $objects
}

proc filter_arguments {filter} {
    set arguments {}
    foreach {option spec} $filter {
        lassign $spec type patterns
        lappend arguments $option [resolve $type $patterns]
    }
    return $arguments
}

proc ends_of {side arguments {slack_limit {}}} {
    set limit {}
    if {$slack_limit ne ""} {
        set limit [list -slack_max $slack_limit]
    }
    find_timing_paths -path_delay $side {*}$arguments {*}$limit -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1
}

proc in_pod {pin_name} {
    regexp {^u_pod[0-3]/} $pin_name
}

# Where the delay of a path goes, from its startpoint's arrival on: cell arcs
# and wires, hold cells and SLVT cells among the arcs, and the part after the
# last pin inside a pod where the path ends in the top.
proc breakdown {path_end} {
    set points [get_property $path_end points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set previous $start_arrival
    set stages 0
    set cells 0.0
    set wires 0.0
    set hold_count 0
    set hold_delay 0.0
    set slvt_count 0
    set slvt_delay 0.0
    set last_pod_arrival {}
    set name [get_full_name [get_property [lindex $points 0] pin]]
    if {[in_pod $name]} {
        set last_pod_arrival $start_arrival
    }
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        if {[in_pod $name]} {
            set last_pod_arrival $arrival
        }
        # A port is no cell, so the delay into it is a wire
        if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
            set wires [expr {$wires + $delay}]
            continue
        }
        incr stages
        set cells [expr {$cells + $delay}]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match HB* $master]} {
            incr hold_count
            set hold_delay [expr {$hold_delay + $delay}]
        }
        if {[string match *_SL $master]} {
            incr slvt_count
            set slvt_delay [expr {$slvt_delay + $delay}]
        }
    }
    if {$last_pod_arrival eq "" || [in_pod $name]} {
        set after_pods {}
    } else {
        set after_pods [expr {$previous - $last_pod_arrival}]
    }
    dict create start $start_arrival end $previous stages $stages cells $cells wires $wires \
        hold_count $hold_count hold_delay $hold_delay slvt_count $slvt_count slvt_delay $slvt_delay \
        after_pods $after_pods
}

proc short_name {pin} {
    regsub -all {\$_[A-Z0-9_]+/} [get_full_name $pin] {/}
}

# -----------------------------------------------------------------------------
#  Slack of each group
# -----------------------------------------------------------------------------

set sides [list max $near_setup min $near_hold]
set check_name {max setup min hold}

set rows {}
set details {}
set reports {}
set grouped [dict create max {} min {}]

foreach group $groups {
    lassign $group name modes check filter share
    if {$mode ni $modes} {
        continue
    }
    set side [dict get {setup max hold min} $check]
    set near [dict get $sides $side]
    set arguments [filter_arguments $filter]

    set ends [ends_of $side $arguments]
    if {[llength $ends] == 0} {
        fail "group \"$name\" finds no timed path"
    }
    set failing 0
    set near_count 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
            incr failing
        }
        if {$slack < $near} {
            incr near_count
            dict lappend grouped $side [get_full_name [get_property $end endpoint]]
        }
    }

    set worst [lindex $ends 0]
    set worst_slack [get_property $worst slack]
    set start [short_name [get_property $worst startpoint]]
    set end_name [short_name [get_property $worst endpoint]]
    lappend rows [format "%-32s %-5s %6d %7d %6d %8.1f  %s -> %s" $name $check [llength $ends] \
                      $failing $near_count $worst_slack $start $end_name]

    set parts [breakdown $worst]
    set line [format "%-32s start %.1f, end %.1f, required %.1f, %d stages, cells %.1f, wires %.1f,\
                      hold cells %d (%.1f), SLVT %d (%.1f)" $name \
                  [dict get $parts start] [dict get $parts end] [get_property $worst required] \
                  [dict get $parts stages] \
                  [dict get $parts cells] [dict get $parts wires] \
                  [dict get $parts hold_count] [dict get $parts hold_delay] \
                  [dict get $parts slvt_count] [dict get $parts slvt_delay]]
    if {[dict get $parts after_pods] ne ""} {
        append line [format ", after the pods %.1f" [dict get $parts after_pods]]
    }
    lappend details $line

    # The top's share: the longest delay after the pods over every end
    if {$share ne ""} {
        set longest 0.0
        foreach end $ends {
            set after [dict get [breakdown $end] after_pods]
            if {$after eq ""} {
                fail "group \"$name\" has a path that never enters a pod"
            }
            set longest [expr {max($longest, $after)}]
        }
        set budget [expr {$share * $period}]
        lappend details [format "%-32s longest delay after the pods %.1f over %d ends,\
                                 top's share %.1f, spare %.1f" $name $longest [llength $ends] \
                             $budget [expr {$budget - $longest}]]
    }

    # The group's worst path alone, through the group's own pins where it has them
    set start_pin [get_property $worst startpoint]
    if {[string first / [get_full_name $start_pin]] < 0} {
        set from $start_pin
    } else {
        set from [get_cells -of_objects $start_pin]
    }
    set through {}
    if {[dict exists $arguments -through]} {
        set through [list -through [dict get $arguments -through]]
    }
    with_output_to_variable text [list report_checks -path_delay $side -from $from {*}$through \
                                      -to [get_property $worst endpoint] \
                                      -format full_clock_expanded -fields {cap slew} -digits 1]
    lappend reports "Group: $name" $text
}

# -----------------------------------------------------------------------------
#  Near ends outside every group
# -----------------------------------------------------------------------------

set totals {}
set outside {}
foreach {side near} $sides {
    set ends [ends_of $side {}]
    set failing 0
    foreach end $ends {
        if {[get_property $end slack] < 0} {
            incr failing
        } else {
            break
        }
    }
    set worst_slack [get_property [lindex $ends 0] slack]
    set near_ends [ends_of $side {} $near]
    lappend totals [format "%-32s %-5s %6d %7d %6d %8.1f" "All ends" [dict get $check_name $side] \
                        [llength $ends] $failing [llength $near_ends] $worst_slack]
    foreach end $near_ends {
        set endpoint [get_property $end endpoint]
        if {[get_full_name $endpoint] ni [dict get $grouped $side]} {
            lappend outside [format "%-5s %8.1f  %s -> %s" [dict get $check_name $side] \
                                 [get_property $end slack] [short_name [get_property $end startpoint]] \
                                 [short_name $endpoint]]
        }
    }
}

# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------

set header [format "%-32s %-5s %6s %7s %6s %8s  %s" group check ends failing near worst "worst path"]

set file [open $output w]
puts $file "Path groups of the flat block, grade $grade (core period $period ps), mode $mode,\
            corner $flat_corner, times in ps"
puts $file "Top [file tail $::env(TOP_NETLIST)] and [file tail $::env(TOP_SPEF)], pods\
            [file tail $::env(POD_NETLIST)] and [file tail $::env(POD_SPEF)]; near is a setup\
            slack under $near_setup ps or a hold slack under $near_hold ps"
puts $file ""
puts $file $header
foreach row [concat $rows $totals] {
    puts $file $row
}
puts $file ""
puts $file "Worst path of each group, from the startpoint's arrival"
puts $file ""
foreach line $details {
    puts $file $line
}
puts $file ""
puts $file "Near ends outside every group: [llength $outside]"
foreach line $outside {
    puts $file $line
}
puts $file ""
foreach {title text} $reports {
    puts $file $title
    puts $file $text
}
puts $file "End of path groups: [llength $rows] groups, [llength $outside] near ends outside them"
close $file

puts $header
foreach row [concat $rows $totals] {
    puts $row
}
puts "Near ends outside every group: [llength $outside]"
puts "Report: $output"

if {[llength $outside] > 0} {
    exit 1
}
