# =============================================================================
#  read_back_sdc.tcl : worst slack of the final netlist under a written SDC
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set sdc_mode   $::env(SDC_MODE)
set sdc_grade  $::env(SDC_GRADE)
set sdc_corner [lindex $::env(CORNERS) 0]

# A fresh session on the hand-off netlist and extraction, with no helper
# sourced, so the SDC must stand alone
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

with_output_to_variable setup_report {report_worst_slack -max -digits 3}
with_output_to_variable hold_report {report_worst_slack -min -digits 3}
regexp {worst slack max (\S+)} $setup_report -> setup
regexp {worst slack min (\S+)} $hold_report -> hold

# Figures of the same mode and corner with the committed SDC
set reference_file [open $::env(REFERENCE_FILE)]
foreach line [split [read $reference_file] \n] {
    if {[lrange $line 0 2] eq [list $sdc_grade $sdc_mode $sdc_corner]} {
        lassign [lrange $line 3 4] reference_setup reference_hold
    }
}
close $reference_file
if {![info exists reference_setup]} {
    utl::error FLW 953 "No figures of grade $sdc_grade, mode $sdc_mode at $sdc_corner with the committed SDC."
}

set tolerance $::env(SLACK_TOLERANCE)
set apart [expr {max(abs($setup - $reference_setup), abs($hold - $reference_hold))}]
set verdict [expr {$apart <= $tolerance ? "pass" : "FAIL"}]
set check_file [open $::env(CHECK_FILE) a]
puts $check_file [format "%-6s %-6s %-8s %10.3f %10.3f %10.3f %10.3f %8.3f  %s" $sdc_grade $sdc_mode $sdc_corner \
    $reference_setup $setup $reference_hold $hold $apart $verdict]
close $check_file

if {$verdict ne "pass"} {
    utl::error FLW 954 "Slack under [file tail $::env(CHECK_SDC)] is $apart ps from the committed SDC's at $sdc_corner."
}
