# =============================================================================
#  top_clock_report.tcl : core tree insertion, skew and SRAM lead
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow scripts top_clock_nets.tcl]

set stage  [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
set output $::env(REPORTS_DIR)/clock_report_$stage.txt
set insertion_limit 590.0
set lead_limit      20.0

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
#  Constraints of the measurement
# -----------------------------------------------------------------------------

# Plain clocks on their ports without derates, so that insertion is the
# delay from the pin to each clock pin.
set_mode trees
foreach clock $::env(REPORT_CLOCKS) {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports $::env(REPORT_CLOCKS)]
set_propagated_clock [all_clocks]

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
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
    set source "placement"
}

# -----------------------------------------------------------------------------
#  Pod insertion
# -----------------------------------------------------------------------------

# The pod's own report gives the latency from its core_clk pin to its
# registers, which is added to the arrival at each pod's pin.
set pod_report $::env(POD_CLOCK_REPORT)
set pod_insertion {}
set file [open $pod_report]
foreach line [split [read $file] "\n"] {
    if {[regexp {^core_clk\s+(\S+)\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)} $line -> corner low mean high]} {
        dict set pod_insertion $corner [list $low $mean $high]
    }
}
close $file

# -----------------------------------------------------------------------------
#  Sinks
# -----------------------------------------------------------------------------

# Late latency of every clock pin of a clock in one scene, by kind of sink.
# Clock gates are no sinks. Spare flops are registers like any other, and
# are noted by clock.
set spare_flop {^spare_.+_g\d+_ff\d+$}
set spare_sinks [dict create]

proc sink_latencies {clock scene} {
    set groups [dict create registers {} srams {} pods {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[regexp $::spare_flop $cell]} {
            dict set ::spare_sinks $clock $cell 1
        }
        set latency [lindex [clock_arrival [get_full_name $pin] $clock $scene] 1]
        if {$master eq $::env(SRAM_MASTER)} {
            dict lappend groups srams $latency
        } elseif {$master eq "ribble_pod"} {
            dict lappend groups pods $latency
        } else {
            dict lappend groups registers $latency
        }
    }
    return $groups
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set file [open $output w]
puts $file "Clock trees of $stage.odb, parasitics from $source, late latency in ps"
puts $file "Pod sinks are the pin arrival plus the pod's own insertion from [file tail $pod_report]."
puts $file ""
puts $file [format "%-9s %-6s %-10s %6s %9s %9s %9s %9s" clock corner sinks count minimum mean maximum skew]

set faults {}
set worst_insertion 0.0
set worst_skew 0.0
foreach clock $::env(REPORT_CLOCKS) {
    foreach corner $::env(CORNERS) {
        set groups [sink_latencies $clock $corner]
        set rows {}
        set all_low  1e9
        set all_high -1e9
        dict for {group values} $groups {
            if {![llength $values]} {
                continue
            }
            set values [lsort -real $values]
            set low  [lindex $values 0]
            set high [lindex $values end]
            set average [mean $values]
            if {$group eq "pods"} {
                lassign [dict get $pod_insertion $corner] pod_low pod_mean pod_high
                set low [expr {$low + $pod_low}]
                set high [expr {$high + $pod_high}]
                set average [expr {$average + $pod_mean}]
            }
            set all_low  [expr {min($all_low, $low)}]
            set all_high [expr {max($all_high, $high)}]
            puts $file [format "%-9s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $group \
                            [llength $values] $low $average $high [expr {$high - $low}]]
        }
        set skew [expr {$all_high - $all_low}]
        puts $file [format "%-9s %-6s %-10s %6s %9.1f %9s %9.1f %9.1f" $clock $corner all "" \
                        $all_low "" $all_high $skew]
        if {$clock eq "core_clk"} {
            set worst_insertion [expr {max($worst_insertion, $all_high)}]
            set worst_skew [expr {max($worst_skew, $skew)}]
        }
    }
}

# -----------------------------------------------------------------------------
#  Spare flops
# -----------------------------------------------------------------------------

# The pods' spare flops are counted in the pod's own report.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $spare_flop [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr spare_flops
    }
}
set counted [dict create]
set by_clock {}
foreach clock $::env(REPORT_CLOCKS) {
    set names [expr {[dict exists $spare_sinks $clock] ? [dict keys [dict get $spare_sinks $clock]] : {}}]
    foreach name $names {
        dict set counted $name 1
    }
    lappend by_clock "$clock [llength $names]"
}
set spare_line "spare flops counted as sinks: [dict size $counted] of $spare_flops in the layout\
                ([join $by_clock {, }])"
puts $file ""
puts $file $spare_line

# -----------------------------------------------------------------------------
#  SRAM lead
# -----------------------------------------------------------------------------

# Lead is the earliest latency of an SRAM's input registers less the
# latency of its own clock pin.
puts $file ""
puts $file [format "%-48s %9s %9s %6s" sram lead_slow lead_fast inputs]
set block [ord::get_db_block]
set worst_lead 1e9
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set name [$inst getName]
    set registers [sram_input_registers $inst $::env(SRAM_CLOCK_PIN)]
    set leads {}
    foreach corner $::env(CORNERS) {
        set sram [lindex [clock_arrival $name/$::env(SRAM_CLOCK_PIN) core_clk $corner] 1]
        set earliest 1e9
        foreach register $registers {
            set latency [lindex [clock_arrival [$register getName]/CLK core_clk $corner] 1]
            set earliest [expr {min($earliest, $latency)}]
        }
        lappend leads [expr {$earliest - $sram}]
    }
    set fast_lead [lindex $leads end]
    set worst_lead [expr {min($worst_lead, $fast_lead)}]
    puts $file [format "%-48s %9.1f %9.1f %6d" $name {*}$leads [llength $registers]]
}

if {$worst_insertion > $insertion_limit} {
    lappend faults "insertion [format %.1f $worst_insertion] ps over $insertion_limit"
}
# The block's skew is judged by make flat-clocks on both levels' netlists and
# extractions. Here a pod's sinks add the pod's insertion from its own
# report, timed from its port's driving cell, which read up to 16 ps later
# than the flat netlist at the top's stronger leaf drivers, so the skew of
# this report is an estimate and only printed.
if {$worst_lead < $lead_limit} {
    lappend faults "SRAM lead [format %.1f $worst_lead] ps under $lead_limit"
}
set summary [format "Core tree: insertion up to %.1f ps, skew %.1f ps (estimate), SRAM lead at least %.1f ps at %s" \
                 $worst_insertion $worst_skew $worst_lead [lindex $::env(CORNERS) end]]
puts $file ""
puts $file $summary
foreach fault $faults {
    puts $file "FAIL $fault"
}
close $file
puts $spare_line
puts $summary
puts "Report: $output"
if {[llength $faults]} {
    puts "FAIL [join $faults {, }]"
    exit 1
}
