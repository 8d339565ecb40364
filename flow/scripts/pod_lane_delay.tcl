# =============================================================================
#  pod_lane_delay.tcl : lane delay chains matched to the forwarded tree
# =============================================================================

source [file join [file dirname [info script]] pod_lane_timing.tcl]

# The flow sources its hooks inside a proc, so the shared state lives in a
# namespace of its own.
namespace eval lane_delay {
    variable block  [ord::get_db_block]
    variable dbu    [$block getDbUnitsPerMicron]
    variable cell   $::env(LANE_DELAY_CELL)
    variable count  [dict create]
}

# -----------------------------------------------------------------------------
#  Measure
# -----------------------------------------------------------------------------

# Mean skew of a lane's capture flops at a scene, late edges
proc lane_delay::mean_skew {lane clock scene} {
    set skews [lmap row [lane_skew_rows $lane $clock $scene] {lindex $row 4}]
    return [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
}

# -----------------------------------------------------------------------------
#  Chains
# -----------------------------------------------------------------------------

# Each buffer goes in right behind the lane pin, so the chain grows from the
# pin towards the capture flops and its cells stand in a column above it.
proc lane_delay::add {lane more} {
    variable block
    variable dbu
    variable cell
    variable count
    set bterm [$block findBTerm $lane]
    set net [[$bterm getNet] getName]
    set x [expr {double([[$bterm getBBox] xCenter]) / $dbu}]
    set index [expr {[dict exists $count $lane] ? [dict get $count $lane] : 0}]
    set stem [regsub -all {[][]} $lane _]
    for {set k 0} {$k < $more} {incr k} {
        set y [expr {3.0 + 0.27 * ($index % 12)}]
        set buffer [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
                        -buffer_name lane_delay_${stem}$index -net_name lane_delay_${stem}$index]
        set_dont_touch $buffer
        incr index
    }
    dict set count $lane $index
}

# -----------------------------------------------------------------------------
#  Match
# -----------------------------------------------------------------------------

# The first pass fills half of each gap at a guessed stage delay. Then the
# delay that each lane's own buffers gave is measured at both corners, and
# the chain is topped up to the count that keeps the larger of the two
# skews smallest, because the chain speeds up more than the tree at the
# fast corner. A buffer once placed is never taken out.
set clock $::env(LANE_CLOCK)
set slow  [lindex $::env(CORNERS) 0]
set fast  [lindex $::env(CORNERS) 1]
set lanes [lane_ports]

set before [dict create]
foreach lane $lanes {
    foreach scene [list $slow $fast] {
        dict set before $lane $scene [lane_delay::mean_skew $lane $clock $scene]
    }
    dict set lane_delay::count $lane 0
}

set stage_guess 25.0
foreach lane $lanes {
    set gap [expr {-[dict get $before $lane $slow]}]
    lane_delay::add $lane [expr {max(0, int(0.5 * $gap / $stage_guess))}]
}
detailed_placement
estimate_parasitics -placement

set passes {}
for {set pass 1} {$pass <= 2} {incr pass} {
    set added 0
    foreach lane $lanes {
        set count [dict get $lane_delay::count $lane]
        set skew_slow [lane_delay::mean_skew $lane $clock $slow]
        set skew_fast [lane_delay::mean_skew $lane $clock $fast]
        set stage_slow $stage_guess
        set stage_fast [expr {0.6 * $stage_guess}]
        if {$count > 0} {
            set stage_slow [expr {max(5.0, ($skew_slow - [dict get $before $lane $slow]) / $count)}]
            set stage_fast [expr {max(3.0, ($skew_fast - [dict get $before $lane $fast]) / $count)}]
        }
        set best 0
        set best_worst [expr {max(abs($skew_slow), abs($skew_fast))}]
        for {set more 1} {$more <= 40} {incr more} {
            set worst [expr {max(abs($skew_slow + $more * $stage_slow),
                                 abs($skew_fast + $more * $stage_fast))}]
            if {$worst < $best_worst} {
                set best $more
                set best_worst $worst
            }
        }
        if {$best > 0} {
            lane_delay::add $lane $best
            incr added $best
        }
    }
    lappend passes $added
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# Every net and gate from the lane pin to the capture flops stays as it is
# through repair. Hold repair otherwise put buffers behind the reset gates
# of the rising-edge flops after global routing, 30 ps off the match.
foreach lane $lanes {
    foreach flop [lane_flops $lane] {
        set path [lindex [find_timing_paths -from [get_ports $lane] -to [get_pins [lindex $flop 0]] \
                              -path_delay max] 0]
        foreach point [lrange [get_property $path points] 1 end] {
            set pin [get_property $point pin]
            set_dont_touch [get_nets -of_objects $pin]
            if {[get_property $pin direction] eq "output"} {
                set_dont_touch [get_cells -of_objects $pin]
            }
        }
    }
}

# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/4_lane_delay.txt w]
puts $report "Buffers added by the top-up passes: [join $passes {, }]"
puts $report [format "%-10s %-5s %7s %8s %8s %8s %8s %7s" \
                  lane edge buffers before slow_late fast_late slow_early fast_early]
foreach lane $lanes {
    set slow_rows [lane_skew_rows $lane $clock $slow]
    set fast_rows [lane_skew_rows $lane $clock $fast]
    foreach slow_row $slow_rows fast_row $fast_rows {
        puts $report [format "%-10s %-5s %7d %8.1f %8.1f %8.1f %8.1f %7.1f" \
                          $lane [lindex $slow_row 1] [dict get $lane_delay::count $lane] \
                          [dict get $before $lane $slow] [lindex $slow_row 4] [lindex $fast_row 4] \
                          [lindex $slow_row 5] [lindex $fast_row 5]]
    }
}
close $report

set total [tcl::mathop::+ {*}[dict values $lane_delay::count]]
utl::info FLW 940 "Lane delay: $total $lane_delay::cell in [llength $lanes] chains."
