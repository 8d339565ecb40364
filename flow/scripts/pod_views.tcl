# =============================================================================
#  pod_views.tcl : timing view of one mode and corner, and the abstract
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session. With several loaded, every view would get the slow
# clock-to-output, which hides hold misses at the top.
set view_corner [lindex $::env(CORNERS) 0]
set view_mode   $::env(VIEW_MODE)
set views       $::env(VIEWS_DIR)
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 950 "Views are written with one corner loaded, not $::env(CORNERS)."
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The view SDC has no set_driving_cell, whose delay the model would
# otherwise add to every arc from a port.
set ::mode $view_mode
set ::clock_tree_built 1
read_sdc $views/ribble_pod_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model would carry the source latency in its arcs
set_clock_latency -source 0 [all_clocks]

# The func views are named by corner alone, as the top's layout reads them
if {$view_mode eq "func"} {
    set view_name ribble_pod_$view_corner
} else {
    set view_name ribble_pod_${view_mode}_$view_corner
}
write_timing_model -scene $view_corner -library_name $view_name $views/$view_name.lib

if {$view_mode eq "func" && $view_corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/ribble_pod.lef
}
