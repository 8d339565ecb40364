# =============================================================================
#  eco_paths.tcl : worst slack into the ECO's ends by startpoint
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow scripts top_modes.tcl]

set stage   [expr {[info exists ::env(ECO_PATHS_STAGE)] ? $::env(ECO_PATHS_STAGE) : "6_final"}]
set output  $::env(ECO_PATHS_REPORT)
set ends    $::env(ECO_PATHS_ENDS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
top_read_modes

set spef [expr {[info exists ::env(ECO_PATHS_SPEF)] ? $::env(ECO_PATHS_SPEF) : "$::env(RESULTS_DIR)/$stage.spef"}]
if {[file exists $spef]} {
    read_spef $spef
    set source "extracted ([file tail $spef])"
} else {
    estimate_parasitics -global_routing
    set source "global routes"
}

# -----------------------------------------------------------------------------
#  Slack by start
# -----------------------------------------------------------------------------

# Worst slack from each startpoint into one end pin, in one scene
proc start_slacks {pin scene side} {
    set worst [dict create]
    set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene \
                   -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        regsub {/(CLK|QN|Q)$} $start {} start
        set slack [get_property $path slack]
        if {![dict exists $worst $start] || $slack < [dict get $worst $start]} {
            dict set worst $start $slack
        }
    }
    return $worst
}

set file [open $output w]
puts $file "Slack into the ECO's ends by startpoint, $stage.odb at $::env(CORE_PERIOD_PS) ps, parasitics $source"
foreach end $ends {
    foreach {scene side} {slow max fast min} {
        puts $file ""
        puts $file "$end, [expr {$side eq "max" ? "setup" : "hold"}] in scene $scene"
        set slacks [start_slacks [get_pins [string map {[ \\[ ] \\]} $end]] $scene $side]
        set rows {}
        dict for {start slack} $slacks {
            lappend rows [list $start $slack]
        }
        foreach row [lsort -real -index 1 $rows] {
            puts $file [format "  %9.1f  %s" [lindex $row 1] [lindex $row 0]]
        }
        puts $file "  [llength $rows] startpoints"
    }
}
close $file
puts "eco paths: $output"
