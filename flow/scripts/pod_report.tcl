# =============================================================================
#  pod_report.tcl : placed pod timing, supplies and constraint checks
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set failed  {}

# -----------------------------------------------------------------------------
#  Layout for the checks
# -----------------------------------------------------------------------------

write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL*} $results/3_place.v

# -----------------------------------------------------------------------------
#  Constraints
# -----------------------------------------------------------------------------

# The flow's own copy of the SDC drops what matched nothing, so the source is
# read once more and its warnings are kept.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
set unmatched [regexp -all -line {not found|does nothing} $sdc_log]
set file [open $reports/3_sdc_unmatched.txt w]
puts -nonewline $file $sdc_log
close $file
if {$unmatched > 0} {
    lappend failed "$unmatched constraints match nothing"
}

# check_setup also lists ends that only a set_max_delay from an unclocked
# port bounds (the first scan input of each chain), so each one listed is
# searched for a bounded path before it counts.
check_setup -unconstrained_endpoints -verbose > $reports/3_unconstrained.txt
set file [open $reports/3_unconstrained.txt]
set listed [regexp -all -inline -line {^[ \t]+(\S+)$} [read $file]]
close $file
set open_ends {}
foreach {line name} $listed {
    set end [get_pins -quiet $name]
    if {[llength $end] == 0} {
        set end [get_ports -quiet $name]
    }
    if {[llength $end] == 0 || [llength [find_timing_paths -to $end -path_delay max]] == 0} {
        lappend open_ends $name
    }
}
set file [open $reports/3_unconstrained.txt a]
puts $file "Unbounded after the search: [llength $open_ends]"
puts $file [join $open_ends "\n"]
close $file
if {[llength $open_ends] > 0} {
    lappend failed "[llength $open_ends] unconstrained endpoints"
}

# -----------------------------------------------------------------------------
#  Supplies and placement
# -----------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply > 0} {
    lappend failed "$open_supply supply pins unconnected"
}

set core [$block getCoreArea]
set illegal_macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal_macros
    }
}
if {$illegal_macros > 0} {
    lappend failed "$illegal_macros macros unfixed or outside the core"
}

if {[catch {check_placement -verbose} message]} {
    lappend failed "placement not legal: $message"
}

# -----------------------------------------------------------------------------
#  Timing
# -----------------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max > $reports/3_timing.txt
report_worst_slack -min >> $reports/3_timing.txt
report_tns >> $reports/3_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $reports/3_timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/3_timing.txt

# One line for each of the worst paths, with its logic levels and cells.
proc path_table {file title paths} {
    puts $file $title
    puts $file [format "%-9s %-6s %-60s %-60s %s" slack levels startpoint endpoint cells]
    foreach path $paths {
        set cells {}
        foreach point [lrange [get_property $path points] 1 end] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                lappend cells [get_property [get_cells -of_objects $pin] ref_name]
            }
        }
        puts $file [format "%-9.1f %-6d %-60s %-60s %s" [get_property $path slack] \
            [llength $cells] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [join $cells " "]]
    }
    puts $file ""
}

set file [open $reports/3_worst_paths.txt w]
path_table $file "All paths" \
    [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
path_table $file "Register to register" \
    [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack \
         -from [all_registers -clock_pins] -to [all_registers -data_pins]]
close $file

# -----------------------------------------------------------------------------
#  Verdict
# -----------------------------------------------------------------------------

set file [open $reports/3_ci_checks.txt w]
if {[llength $failed] == 0} {
    puts $file "pass"
} else {
    puts $file [join $failed "\n"]
}
close $file

foreach reason $failed {
    utl::warn FLW 930 "Placed pod check failed: $reason."
}
if {[llength $failed] > 0} {
    exit 1
}
