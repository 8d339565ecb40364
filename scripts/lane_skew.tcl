# =============================================================================
#  lane_skew.tcl : lane data delay less capture clock latency
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow scripts pod_lane_timing.tcl]

set stage  [expr {[info exists ::env(LANE_STAGE)] ? $::env(LANE_STAGE) : "6_final"}]
set limit  [expr {[info exists ::env(LANE_SKEW_LIMIT)] ? $::env(LANE_SKEW_LIMIT) : 60.0}]
set clock  $::env(LANE_CLOCK)
set output $::env(REPORTS_DIR)/lane_skew_$stage.txt

# A layout from elsewhere can be judged with LANE_DB
if {[info exists ::env(LANE_DB)]} {
    set database $::env(LANE_DB)
} else {
    set database $::env(RESULTS_DIR)/$stage.odb
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
#  Constraints of the measurement
# -----------------------------------------------------------------------------

# Only the forwarded clock and the lanes, without derates or uncertainty,
# so that the figures are plain delays from the pins. The lanes launch from
# a virtual clock of their own, which keeps the write-side reset, launched
# by the tree into the same gates, out of their arrivals.
set_mode lanes
create_clock -name $clock -period 1250 [get_ports $clock]
create_clock -name lane_launch -period 1250
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports [list $clock lane*]]
set_input_delay 0 -clock lane_launch [get_ports lane*]
set_propagated_clock [get_clocks $clock]

# -----------------------------------------------------------------------------
#  Parasitics
# -----------------------------------------------------------------------------

set spef [file rootname $database].spef
if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set source "extracted ([file tail $spef])"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "global routes"
} else {
    estimate_parasitics -placement
    set source "placement"
}

# -----------------------------------------------------------------------------
#  Lanes
# -----------------------------------------------------------------------------

set file [open $output w]
puts $file "Lane skew of [file tail $database], parasitics from $source, limit +-$limit ps"
puts $file "Skew is the data delay from the lane pin to D less the clock latency from"
puts $file "the $clock pin to CLK, late against late and early against early."
puts $file ""
puts $file [format "%-9s %-5s %9s %9s %10s %10s %10s %10s  %s" lane edge \
                slow_data slow_clock slow_late slow_early fast_late fast_early verdict]

set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) 1]
set worst 0.0
set failed 0
set rows 0
foreach lane [lane_ports] {
    foreach slow_row [lane_skew_rows $lane $clock $slow] fast_row [lane_skew_rows $lane $clock $fast] {
        set skews [list [lindex $slow_row 4] [lindex $slow_row 5] [lindex $fast_row 4] [lindex $fast_row 5]]
        set verdict pass
        foreach skew $skews {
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
        puts $file [format "%-9s %-5s %9.1f %9.1f %10.1f %10.1f %10.1f %10.1f  %s" $lane \
                        [lindex $slow_row 1] [lindex $slow_row 2] [lindex $slow_row 3] {*}$skews $verdict]
    }
}

set summary [format "Lane skew: %d lane edges, worst %.1f ps, %d outside +-%s ps" $rows $worst $failed $limit]
puts $file ""
puts $file $summary
close $file
puts $summary
puts "Report: $output"

# Every lane must reach one rising and one falling capture flop
if {$rows != 2 * [llength [lane_ports]]} {
    puts "Lane skew: [llength [lane_ports]] lanes but $rows capture flops"
    exit 1
}
if {$failed > 0} {
    exit 1
}
