# =============================================================================
#  flat_clocks.tcl : insertion and skew of the flat block's trees
# =============================================================================

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] .. flow scripts pod_lane_timing.tcl]

set output $::env(FLAT_DIR)/clock_trees_$flat_corner.txt
set core_insertion_limit      $::env(CORE_INSERTION_LIMIT)
set block_skew_limit          $::env(BLOCK_SKEW_LIMIT)
set pod_skew_limit            $::env(POD_SKEW_LIMIT)
set forwarded_insertion_limit $::env(FORWARDED_INSERTION_LIMIT)

# -----------------------------------------------------------------------------
#  Constraints of the measurement
# -----------------------------------------------------------------------------

# Plain clocks on the top's pins in mode func, without derates, so that
# insertion is the delay from the pin to each clock pin of a sink.
set_mode trees
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach pod {0 1 2 3} {
    create_clock -name fwd_clk$pod -period 1000 [get_ports fwd_clk$pod]
}
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk fwd_clk*}]
set_propagated_clock [all_clocks]

# Each pod's forwarded mux lets core_clk through a consensus term, as its
# constraints note, so those inputs are disabled.
foreach instance $pod_instances {
    set write_mux [get_cells -quiet $instance/u_front.u_capture.u_clock_mux.*]
    foreach pin [get_pins -quiet -of_objects $write_mux -filter "direction == input"] {
        set sources [get_fanin -to $pin -flat -startpoints_only]
        if {"core_clk" in [lmap source $sources {get_full_name $source}]} {
            set_disable_timing $pin
        }
    }
}

flat_read_parasitics

# -----------------------------------------------------------------------------
#  Sinks
# -----------------------------------------------------------------------------

# Late latency of each register's active edge with its pin, by group. Clock
# gates are no sinks and are left out, and the SRAMs form a group of their own.
# Spare flops are sinks like any other register, and are noted with their clock.
set sram_master fakeram_256x64
set spare_flop {^(?:(u_pod\d+)/)?spare_(.+)_g\d+_ff\d+$}
set spare_sinks [dict create]

proc register_latencies {clock} {
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || $master eq $::sram_master} {
            continue
        }
        if {[regexp $::spare_flop [get_full_name $cell]]} {
            dict lappend ::spare_sinks [get_full_name $cell] $clock
        }
        set edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "fall" : "rise"}]
        set name [get_full_name $pin]
        set group [expr {[regexp {^(u_pod\d+)/} $name all instance] ? $instance : "top"}]
        set latency [lindex [flop_clock_latency $name $edge $clock $::flat_corner] 1]
        dict lappend groups $group [list $latency $name]
    }
    return $groups
}

set core_groups [register_latencies core_clk]
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    set pin [get_full_name [get_pins -of_objects $sram -filter "name == clk"]]
    set latency [lindex [flop_clock_latency $pin rise core_clk $flat_corner] 1]
    dict lappend core_groups sram [list $latency $pin]
}

# -----------------------------------------------------------------------------
#  Insertion and skew
# -----------------------------------------------------------------------------

set failed 0
set rows {}
set extremes {}

# One row of the table from {latency pin} pairs, with the earliest and the
# latest sink kept for the report
proc judge {clock group sinks insertion_limit skew_limit} {
    set sinks [lsort -real -index 0 $sinks]
    set latencies [lmap sink $sinks {lindex $sink 0}]
    set count [llength $latencies]
    set low   [lindex $latencies 0]
    set high  [lindex $latencies end]
    set mean  [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    set skew  [expr {$high - $low}]
    lappend ::extremes [format "%-9s %-7s earliest %9.1f %s" $clock $group $low [lindex $sinks 0 1]]
    lappend ::extremes [format "%-9s %-7s latest   %9.1f %s" $clock $group $high [lindex $sinks end 1]]
    set verdict pass
    if {($insertion_limit ne "" && $high > $insertion_limit)
        || ($skew_limit ne "" && $skew > $skew_limit)} {
        set verdict FAIL
        incr ::failed
    }
    lappend ::rows [format "%-9s %-7s %6d %9.1f %9.1f %9.1f %9.1f %9s %9s  %s" $clock $group \
                        $count $low $mean $high $skew $insertion_limit $skew_limit $verdict]
}

set expected [concat top sram $pod_instances]
foreach group $expected {
    if {![dict exists $core_groups $group]} {
        lappend rows "core_clk  $group  no sinks  FAIL"
        incr failed
    }
}
if {[dict size $core_groups]} {
    judge core_clk block [concat {*}[dict values $core_groups]] $core_insertion_limit $block_skew_limit
}
foreach group $expected {
    if {[dict exists $core_groups $group]} {
        set skew_limit [expr {[string match u_pod* $group] ? $pod_skew_limit : ""}]
        judge core_clk $group [dict get $core_groups $group] $core_insertion_limit $skew_limit
    }
}
foreach pod {0 1 2 3} {
    set sinks [concat {*}[dict values [register_latencies fwd_clk$pod]]]
    if {![llength $sinks]} {
        lappend rows "fwd_clk$pod  no sinks  FAIL"
        incr failed
        continue
    }
    judge fwd_clk$pod u_pod$pod $sinks $forwarded_insertion_limit ""
}

# -----------------------------------------------------------------------------
#  Spare flops
# -----------------------------------------------------------------------------

# Every spare flop of both layouts must be a sink of its own domain's clock,
# which for a pod's forwarded domain is that pod's fwd_clk. The ring clock has
# no row in this report, so its spare flops are looked up among its registers
# once the figures above are taken, on a clock defined for that alone.
set spare_lines {}
set spare_faults {}
set measured 0
set counted 0
set elsewhere [dict create]
set levels [dict create]
foreach cell [get_cells -hierarchical -quiet spare_*] {
    set name [get_full_name $cell]
    if {![regexp $spare_flop $name -> instance domain]
        || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        continue
    }
    dict incr levels [expr {$instance eq "" ? "top" : "pod"}]
    set clock [expr {$instance ne "" && $domain eq "fwd_clk" ? "fwd_clk[string range $instance 5 end]" : $domain}]
    if {$clock ne "core_clk" && ![string match fwd_clk? $clock]} {
        dict lappend elsewhere $clock $name
        continue
    }
    incr measured
    if {[dict exists $spare_sinks $name] && $clock in [dict get $spare_sinks $name]} {
        incr counted
    } else {
        lappend spare_faults "$name is no sink of $clock"
    }
}
lappend spare_lines "spare flops counted as sinks: $counted of $measured on core_clk and fwd_clk0 to fwd_clk3"

dict for {clock names} $elsewhere {
    if {[get_ports -quiet $clock] eq ""} {
        lappend spare_faults "[llength $names] spare flops of $clock, which has no port"
        continue
    }
    create_clock -name $clock -period 1000 [get_ports $clock]
    set registers [dict create]
    foreach register [all_registers -clock $clock -cells] {
        dict set registers [get_full_name $register] 1
    }
    set found 0
    foreach name $names {
        if {[dict exists $registers $name]} {
            incr found
        } else {
            lappend spare_faults "$name is no register of $clock"
        }
    }
    lappend spare_lines "spare flops of $clock, which has no row here: $found of [llength $names] on its tree"
}

foreach level {pod top} {
    if {![dict exists $levels $level]} {
        lappend spare_faults "no spare flops in the $level's netlist"
    }
}
foreach fault [lrange $spare_faults 0 9] {
    lappend spare_lines "FAIL $fault"
}
if {[llength $spare_faults] > 10} {
    lappend spare_lines "FAIL and [expr {[llength $spare_faults] - 10}] more spare flops"
}
incr failed [llength $spare_faults]

set header [format "%-9s %-7s %6s %9s %9s %9s %9s %9s %9s  %s" clock group sinks \
                minimum mean maximum skew max_ins max_skew verdict]
set file [open $output w]
puts $file "Clock trees of [file tail $::env(TOP_NETLIST)] with the pods flat, $flat_corner corner,\
            late latency from the top's pins in ps"
puts $file ""
puts $file $header
puts $header
foreach row $rows {
    puts $file $row
    puts $row
}
puts $file ""
puts $file [join $extremes "\n"]
puts $file ""
puts $file [join $spare_lines "\n"]
puts [join $spare_lines "\n"]
close $file
puts "Report: $output"

if {$failed > 0} {
    exit 1
}
