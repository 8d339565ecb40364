# =============================================================================
#  top_views.tcl : top's timing view of one mode and corner
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session, as for the pod's views
set view_corner [lindex $::env(CORNERS) 0]
set view_mode   $::env(VIEW_MODE)
set views       $::env(VIEWS_DIR)
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 951 "Views are written with one corner loaded, not $::env(CORNERS)."
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The pod's view of this mode and corner. A func view in mode shift leaves
# the pods' scan_in, scan_en and lane pins without checks.
if {$view_mode eq "func"} {
    set pod_library ribble_pod_$view_corner
} else {
    set pod_library ribble_pod_${view_mode}_$view_corner
}
set pod_libraries [lmap library [get_libs -quiet ribble_pod*] {get_name $library}]
if {$pod_libraries ne [list $pod_library]} {
    utl::error FLW 955 "The $view_mode view at $view_corner reads $pod_libraries, not $pod_library."
}

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Without set_driving_cell, whose delay the model would add to every arc
# from a port
set ::mode $view_mode
set ::clock_tree_built 1
read_sdc $views/ribble_sce_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner -library_name ribble_sce_${view_mode}_$view_corner \
    $views/ribble_sce_${view_mode}_$view_corner.lib

if {$view_mode eq "func" && $view_corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/ribble_sce.lef
}
