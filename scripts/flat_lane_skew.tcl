# =============================================================================
#  flat_lane_skew.tcl : lane skew and capture slack of every pod
# =============================================================================

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] .. flow scripts pod_lane_timing.tcl]

set limit  [expr {[info exists ::env(LANE_SKEW_LIMIT)] ? $::env(LANE_SKEW_LIMIT) : 60.0}]
set output $::env(FLAT_DIR)/lane_skew_$flat_corner.txt

# -----------------------------------------------------------------------------
#  Mode lanes
# -----------------------------------------------------------------------------

# Forwarded clocks and lanes alone, without derates or uncertainty, so that
# the figures are plain delays from the top's pins. Each pod's lanes launch
# from a virtual clock of their own, which keeps the write-side reset out of
# their arrivals.
set_mode lanes
foreach pod {0 1 2 3} {
    create_clock -name fwd_clk$pod -period 1250 [get_ports fwd_clk$pod]
    create_clock -name lane_launch$pod -period 1250
    set_input_delay 0 -clock lane_launch$pod [get_ports pod${pod}_lane*]
}
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {fwd_clk* pod*_lane*}]
set_propagated_clock [get_clocks fwd_clk*]

# -----------------------------------------------------------------------------
#  Mode func
# -----------------------------------------------------------------------------

# The slack of each capture flop is taken from the top's own constraints,
# with the lane budgets stated against the forwarded clock pins.
set_mode func
define_scene func_$flat_corner -mode func -liberty $libraries
# The mux of each forwarded tree passes core_clk through its consensus term
# although test_mode deselects it. Its inputs that carry core_clk are
# disabled, as in the pod's own constraints, or core_clk would capture the
# lanes too, and ahead of the constraints, whose port budgets count from a
# core_clk register near the mean arrival.
foreach instance $pod_instances {
    set write_mux [get_cells -quiet $instance/u_front.u_capture.u_clock_mux.*]
    foreach pin [get_pins -quiet -of_objects $write_mux -filter "direction == input"] {
        set sources [get_fanin -to $pin -flat -startpoints_only]
        if {"core_clk" in [lmap source $sources {get_full_name $source}]} {
            set_disable_timing $pin
        }
    }
}

set ::mode func
set ::clock_tree_built 1
read_sdc -mode func $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

flat_read_parasitics

# -----------------------------------------------------------------------------
#  Lanes
# -----------------------------------------------------------------------------

# Worst slack of the paths from a lane pin to one D pin
proc lane_slack {lane data_pin side scene} {
    set paths [find_timing_paths -from [get_ports $lane] -to [get_pins $data_pin] \
                   -path_delay $side -scenes $scene -sort_by_slack]
    if {![llength $paths]} {
        error "no $side path from $lane to $data_pin at $scene"
    }
    return [get_property [lindex $paths 0] slack]
}

set lanes_per_pod 34
set lines         {}
set faults        {}
set lanes         0
set rows          0
set outside       0
set negative      0
set worst_skew    0.0
set worst_setup   ""
set worst_hold    ""

foreach pod {0 1 2 3} {
    for {set bit 0} {$bit < $lanes_per_pod} {incr bit} {
        set lane "pod${pod}_lane\[$bit\]"
        if {[get_ports -quiet $lane] eq ""} {
            lappend faults "$lane: no such port"
            continue
        }
        incr lanes

        set_mode lanes
        set flops [lane_flops $lane]
        if {[catch {lane_skew_rows $lane fwd_clk$pod $flat_corner} skew_rows]} {
            lappend faults "$lane: $skew_rows"
            continue
        }
        set edges [lsort [lmap row $skew_rows {lindex $row 1}]]
        if {$edges ne {fall rise}} {
            lappend faults "$lane: capture edges [list $edges], not one fall and one rise"
        }

        set_mode func
        foreach row $skew_rows flop $flops {
            lassign $row name edge data clock late early
            set data_pin [lindex $flop 0]
            if {[catch {
                set setup [lane_slack $lane $data_pin max func_$flat_corner]
                set hold  [lane_slack $lane $data_pin min func_$flat_corner]
            } message]} {
                lappend faults "$lane $edge: $message"
                continue
            }

            set verdict pass
            foreach skew [list $late $early] {
                if {abs($skew) > abs($worst_skew)} {
                    set worst_skew $skew
                }
                if {abs($skew) > $limit} {
                    set verdict FAIL
                }
            }
            if {$verdict ne "pass"} {
                incr outside
            }
            if {$setup < 0 || $hold < 0} {
                set verdict FAIL
                incr negative
            }
            if {$worst_setup eq "" || $setup < $worst_setup} {
                set worst_setup $setup
            }
            if {$worst_hold eq "" || $hold < $worst_hold} {
                set worst_hold $hold
            }
            incr rows
            lappend lines [format "%-15s %-5s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $name $edge \
                               $data $clock $late $early $setup $hold $verdict]
        }
    }
}

# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------

set expected [expr {4 * $lanes_per_pod}]
if {$lanes != $expected || $rows != 2 * $expected} {
    lappend faults "$lanes lanes and $rows lane edges, expected $expected and [expr {2 * $expected}]"
}
set setup_text [expr {$worst_setup eq "" ? "-" : [format %.1f $worst_setup]}]
set hold_text  [expr {$worst_hold eq "" ? "-" : [format %.1f $worst_hold]}]

set summary [format "Lane skew %s: %d lanes, %d lane edges, worst skew %.1f ps, worst setup %s ps,\
                     worst hold %s ps, %d outside +-%s ps, %d with negative slack" \
                 $flat_corner $lanes $rows $worst_skew $setup_text $hold_text $outside $limit $negative]

set file [open $output w]
puts $file "Lane skew of [file tail $::env(TOP_NETLIST)] with the pods flat, $flat_corner corner,\
            limit +-$limit ps"
puts $file "Skew is the data delay from the lane pin to D less the clock latency from"
puts $file "the forwarded clock pin of its pod (fwd_clk0 to fwd_clk3) to CLK, late against"
puts $file "late and early against early, without derates. Setup and hold are the worst"
puts $file "slacks from the lane pin to D in mode func of [file tail $::env(FLAT_SDC)]."
puts $file ""
puts $file [format "%-15s %-5s %8s %8s %8s %8s %8s %8s  %s" lane edge data clock late early \
                setup hold verdict]
foreach line $lines {
    puts $file $line
}
puts $file ""
foreach fault $faults {
    puts $file "FAIL $fault"
}
puts $file $summary
close $file

foreach fault $faults {
    puts "Lane skew: $fault"
}
puts $summary
puts "Report: $output"

if {[llength $faults] || $outside || $negative} {
    exit 1
}
