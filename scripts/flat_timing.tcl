# =============================================================================
#  flat_timing.tcl : setup and hold of the flat block
# =============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set mode   $::env(FLAT_MODE)
# The grade names the core period that the constraints read from CORE_PERIOD_PS
set grade  $::env(FLAT_GRADE)
set output $::env(FLAT_DIR)/timing_${grade}_${mode}_$flat_corner.txt

# The mux of each forwarded tree passes core_clk through its consensus term
# although test_mode deselects it. Its inputs that carry core_clk are
# disabled, as in the pod's own constraints. This comes before the
# constraints, whose port budgets count from a core_clk register near the
# mean arrival, which must not be a forwarded-clock register.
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

# The top's constraints see each pod as a block, so the exceptions that the
# pod's own constraints make inside it are repeated here for every instance,
# with the crossing bound that the top's constraints set.
set async_delay $::async_delay

# Pointers, toggles and held data cross between each forwarded clock and
# core_clk inside the pods. They take the crossing bound of 800 ps with no
# hold check, because the clocks are asynchronous.
if {$mode eq "func"} {
    foreach clock [get_clocks fwd_clk*] {
        set_max_delay $async_delay -ignore_clock_latency -from $clock -to [get_clocks core_clk]
        set_max_delay $async_delay -ignore_clock_latency -from [get_clocks core_clk] -to $clock
        set_false_path -hold -from $clock -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks core_clk] -to $clock
    }
}

# The top bounds its wires to the pods' reset pins, which end no path once
# the pods are flat. The same bound is taken from the forwarded reset ports
# to the pods' reset synchronizers.
set_max_delay $async_delay -ignore_clock_latency -from [get_ports fwd_rst_n*]
set_false_path -hold -from [get_ports fwd_rst_n*]

flat_read_parasitics

# -----------------------------------------------------------------------------
#  Slack
# -----------------------------------------------------------------------------

proc last_number {command} {
    with_output_to_variable text $command
    return [lindex $text end]
}

proc failing_ends {side} {
    llength [find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
                 -group_path_count 1000000 -endpoint_path_count 1]
}

set setup_worst [last_number {report_worst_slack -max -digits 1}]
set setup_total [last_number {report_tns -max -digits 1}]
set hold_worst  [last_number {report_worst_slack -min -digits 1}]
set hold_total  [last_number {report_tns -min -digits 1}]
set setup_failing [failing_ends max]
set hold_failing  [failing_ends min]

set header [format "%-6s %-7s %-6s %-6s %10s %12s %8s %10s %12s %8s" grade period mode corner \
                setup_wns setup_tns failing hold_wns hold_tns failing]
set line [format "%-6s %-7s %-6s %-6s %10.1f %12.1f %8d %10.1f %12.1f %8d" $grade $::env(CORE_PERIOD_PS) $mode $flat_corner \
              $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]

set file [open $output w]
puts $file "Flat timing of [file tail $::env(TOP_NETLIST)] with [llength $pod_instances] pods of\
            [file tail $::env(POD_NETLIST)], parasitics [file tail $::env(TOP_SPEF)] and\
            [file tail $::env(POD_SPEF)], times in ps"
puts $file ""
puts $file $header
puts $file $line
puts $file ""
foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 \
                                      -format full_clock_expanded -digits 1]
    puts $file $text
}
close $file

puts $header
puts $line
puts "Report: $output"

if {$setup_worst < 0 || $hold_worst < 0} {
    exit 1
}
