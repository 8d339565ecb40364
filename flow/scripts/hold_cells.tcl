# =============================================================================
#  hold_cells.tcl : hold repair with the kit's delay cells
# =============================================================================

# The list of cells not to use bars every fractional-drive cell, and with
# them the kit's hold cells, each of which gives the delay of two or three
# buffers for the same area. The flow's repair is split in two here: setup
# first with the list as it stands, then hold with the hold cells freed.
if {[info procs ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
}

# HOLD_REPAIR_OPTIONS, set by the build tools' rules, is added to the hold
# repair only.
proc ::repair_timing_helper {args} {
    set options {}
    if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
        set options $::env(HOLD_REPAIR_OPTIONS)
    }
    flow_repair_timing_helper -setup {*}$args
    if {$::env(HOLD_CELLS) ne ""} {
        unset_dont_use $::env(HOLD_CELLS)
    }
    flow_repair_timing_helper -hold {*}$options {*}$args
    if {$::env(HOLD_CELLS) ne ""} {
        set_dont_use $::env(HOLD_CELLS)
    }
}
