# =============================================================================
#  write_sdc.tcl : top's constraints of one mode, as signed off
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set sdc_mode   $::env(SDC_MODE)
set sdc_grade  $::env(SDC_GRADE)
set sdc_corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 952 "Constraints are written with one corner loaded, not $::env(CORNERS)."
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $::env(RESULTS_DIR)/6_final.def

# The committed SDC is read as the sign-off reads it: with its driving
# cells, the mode from SIGNOFF_MODE, and the port budgets taken at the
# built trees. The extraction is read again after the SDC, since loads
# set after it are timed wrongly until then.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::env(SIGNOFF_MODE) $sdc_mode
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $::env(RESULTS_DIR)/6_final.spef

# Worst slack with the committed SDC
with_output_to_variable setup_report {report_worst_slack -max -digits 3}
with_output_to_variable hold_report {report_worst_slack -min -digits 3}
regexp {worst slack max (\S+)} $setup_report -> setup
regexp {worst slack min (\S+)} $hold_report -> hold
set slack_file [open $::env(SLACK_FILE) a]
puts $slack_file [format "%-6s %-6s %-8s %10.3f %10.3f" $sdc_grade $sdc_mode $sdc_corner $setup $hold]
close $slack_file

# The SDC itself, in the session that make names
if {[info exists ::env(SDC_OUT)]} {

    # Constraints as the timer holds them, with loops, helpers and port
    # budgets resolved
    set sdc_out $::env(SDC_OUT)
    write_sdc -no_timestamp -digits 4 $sdc_out

    set sdc_in [open $sdc_out]
    set constraints [read $sdc_in]
    close $sdc_in

    set rule [string repeat = 77]
    set sdc_file [open $sdc_out w]
    puts $sdc_file "# $rule"
    puts $sdc_file "#  [file tail $sdc_out] : ribble_sce constraints of grade $sdc_grade, mode $sdc_mode"
    puts $sdc_file "# $rule"
    puts $sdc_file "# Written by write_sdc in flow/scripts/write_sdc.tcl (make handoff-sdc),"
    puts $sdc_file "# timer release [ord::openroad_version], from 6_final.def and 6_final.spef"
    puts $sdc_file "# with [file tail $::env(CONSTRAINTS_SDC)] at a core period of $::env(CORE_PERIOD_PS) ps\
                          in mode $sdc_mode at corner $sdc_corner."
    puts -nonewline $sdc_file $constraints
    close $sdc_file
}
