# =============================================================================
#  pod_route_setup.tcl : both modes ahead of global routing
# =============================================================================

# Repair after global routing sees func and shift at both corners
source [file join [file dirname [info script]] pod_modes.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
pod_read_modes
