# =============================================================================
#  flat_lane_skew.tcl : lane skew of every pod in the flat block
# =============================================================================

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] .. flow scripts pod_lane_timing.tcl]

set limit  [expr {[info exists ::env(LANE_SKEW_LIMIT)] ? $::env(LANE_SKEW_LIMIT) : 60.0}]
set output $::env(FLAT_DIR)/lane_skew_$flat_corner.txt

# -----------------------------------------------------------------------------
#  Constraints of the measurement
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

flat_read_parasitics

# -----------------------------------------------------------------------------
#  Lanes
# -----------------------------------------------------------------------------

set file [open $output w]
puts $file "Lane skew of [file tail $::env(TOP_NETLIST)] with the pods flat, $flat_corner corner,\
            limit +-$limit ps"
puts $file "Skew is the data delay from the lane pin to D less the clock latency from"
puts $file "the forwarded clock pin of its pod (fwd_clk0 to fwd_clk3) to CLK, late against"
puts $file "late and early against early."
puts $file ""
puts $file [format "%-15s %-5s %9s %9s %9s %9s  %s" lane edge data clock late early verdict]

set worst 0.0
set failed 0
set rows 0
set lanes 0
foreach pod {0 1 2 3} {
    set ports [lsort -dictionary [lmap port [get_ports -quiet pod${pod}_lane*] {get_full_name $port}]]
    if {![llength $ports]} {
        puts $file "pod${pod}_lane    no lanes  FAIL"
        incr failed
    }
    incr lanes [llength $ports]
    foreach lane $ports {
        foreach row [lane_skew_rows $lane fwd_clk$pod $flat_corner] {
            lassign $row name edge data clock late early
            set verdict pass
            foreach skew [list $late $early] {
                if {abs($skew) > abs($worst)} {
                    set worst $skew
                }
                if {abs($skew) > $limit} {
                    set verdict FAIL
                }
            }
            if {$verdict ne "pass"} {
                incr failed
            }
            incr rows
            puts $file [format "%-15s %-5s %9.1f %9.1f %9.1f %9.1f  %s" $name $edge \
                            $data $clock $late $early $verdict]
        }
    }
}

set summary [format "Lane skew %s: %d lanes, %d lane edges, worst %.1f ps, %d outside +-%s ps" \
                 $flat_corner $lanes $rows $worst $failed $limit]
puts $file ""
puts $file $summary
close $file
puts $summary
puts "Report: $output"

# Every lane must reach one rising and one falling capture flop
if {$rows != 2 * $lanes} {
    puts "Lane skew: $lanes lanes but $rows capture flops"
    exit 1
}
if {$failed > 0} {
    exit 1
}
