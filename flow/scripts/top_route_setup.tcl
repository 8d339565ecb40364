# =============================================================================
#  top_route_setup.tcl : both modes and layer room ahead of global routing
# =============================================================================

source [file join [file dirname [info script]] top_modes.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
top_read_modes

# The SRAMs block M1 to M4, so M6 is the only horizontal layer over the
# SRAM rows, and the gap between the rows carries most horizontal wires. At
# the platform's reduction of 0.25 about 50 gcell edges there ended one
# track over, all with free tracks left, so the horizontal layers keep more
# of their tracks. The detailed router closes these layers without
# violations.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05

# The flow's power recovery after the global route repairs reports power of
# one scene, which fails with both modes loaded. In its place, hold cells
# that paths near their setup limit no longer need are removed, and SLVT
# cells that the repairs did not need go back to LVT.
source [file join [file dirname [info script]] hold_recover.tcl]
source [file join [file dirname [info script]] vt_recover.tcl]
proc ::recover_power_helper {} {
    hold_recover $::env(HOLD_RECOVER_SETUP_NEAR) $::env(HOLD_RECOVER_MARGIN) $::env(HOLD_RECOVER_CELLS)
    vt_recover $::env(VT_RECOVER_MARGIN)
}
