# =============================================================================
#  flat_load.tcl : both levels linked flat at one corner
# =============================================================================

set flat_corner $::env(FLAT_CORNER)
set pod_instances $::env(POD_INSTANCES)

foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(POD_NETLIST) $::env(POD_SPEF)] {
    if {![file readable $file]} {
        error "flat: no file $file"
    }
}

# -----------------------------------------------------------------------------
#  Libraries of one corner
# -----------------------------------------------------------------------------

# The pod's timing views are left out, so that its instances link to the
# routed netlist and not to a Liberty cell of the same name.
set kit_libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $flat_corner]
set libraries {}
foreach library [concat $::env($kit_libraries) $::env(ADDITIONAL_LIBS)] {
    if {$library ni $libraries && ![string match ribble_pod* [file tail $library]]} {
        lappend libraries $library
    }
}
define_corners $flat_corner
foreach library $libraries {
    read_liberty $library
}

# -----------------------------------------------------------------------------
#  Netlists
# -----------------------------------------------------------------------------

read_verilog $::env(POD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ribble_sce

foreach instance $pod_instances {
    if {[get_cells -quiet $instance] eq ""} {
        error "flat: no instance $instance of the pod"
    }
}

# Each pod instance takes the pod's extraction under its own path. Called
# once the modes and scenes exist.
proc flat_read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach instance $::pod_instances {
        read_spef -path $instance $::env(POD_SPEF)
    }
}
