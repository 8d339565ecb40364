# =============================================================================
#  clock_report.tcl : insertion delay and skew of the pod's clock trees
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow scripts pod_lane_timing.tcl]

set stage  [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
set output $::env(REPORTS_DIR)/clock_report_$stage.txt
set clocks $::env(REPORT_CLOCKS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
#  Constraints of the measurement
# -----------------------------------------------------------------------------

# Plain clocks on their ports in mode func, without derates, so that
# insertion is the delay from the pin to each register clock pin.
set_mode trees
foreach clock $clocks {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports $clocks]
set_propagated_clock [all_clocks]

# The forwarded mux lets core_clk through a consensus term, as in the SDC
foreach pin [get_pins -quiet -of_objects [get_cells -quiet $::env(FORWARDED_MUX)] -filter "direction == input"] {
    set sources [lmap source [get_fanin -to $pin -flat -startpoints_only] {get_full_name $source}]
    if {$::env(SHIFT_CLOCK_PORT) in $sources} {
        set_disable_timing $pin
    }
}

set spef $::env(RESULTS_DIR)/$stage.spef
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
#  Insertion and skew
# -----------------------------------------------------------------------------

# Latency of each register's active edge, late values. Clock gates are
# no sinks and are left out. Spare flops are sinks like any other register,
# and are noted by clock.
set spare_flop {^spare_.+_g\d+_ff\d+$}
set spare_sinks [dict create]

proc register_latencies {clock scene} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        if {[regexp $::spare_flop [get_full_name $cell]]} {
            dict set ::spare_sinks $clock [get_full_name $cell] 1
        }
        set edge [expr {[regexp {^(SDFL|DFFL)} [get_property $cell ref_name]] ? "fall" : "rise"}]
        set data_pin [regsub {/CLK$} [get_full_name $pin] {/D}]
        lappend latencies [lindex [flop_clock_latency $data_pin $edge $clock $scene] 1]
    }
    return [lsort -real $latencies]
}

set file [open $output w]
puts $file "Clock trees of $stage.odb, parasitics from $source"
puts $file ""
puts $file [format "%-9s %-6s %7s %9s %9s %9s %9s" clock corner sinks minimum mean maximum skew]
foreach clock $clocks {
    foreach corner $::env(CORNERS) {
        set latencies [register_latencies $clock $corner]
        set count [llength $latencies]
        set low   [lindex $latencies 0]
        set high  [lindex $latencies end]
        set mean  [expr {[tcl::mathop::+ {*}$latencies] / $count}]
        set line  [format "%-9s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner $count \
                       $low $mean $high [expr {$high - $low}]]
        puts $file $line
        puts $line
    }
}

# -----------------------------------------------------------------------------
#  Spare flops
# -----------------------------------------------------------------------------

set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $spare_flop [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr spare_flops
    }
}
set counted [dict create]
set by_clock {}
foreach clock $clocks {
    set names [expr {[dict exists $spare_sinks $clock] ? [dict keys [dict get $spare_sinks $clock]] : {}}]
    foreach name $names {
        dict set counted $name 1
    }
    lappend by_clock "$clock [llength $names]"
}
set line "spare flops counted as sinks: [dict size $counted] of $spare_flops in the layout\
          ([join $by_clock {, }])"
puts $file ""
puts $file $line
puts $line
close $file
puts "Report: $output"
