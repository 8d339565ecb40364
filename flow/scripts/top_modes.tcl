# =============================================================================
#  top_modes.tcl : both constraint modes of the top at both corners
# =============================================================================

# The flow loads one mode, so each stage after the tree replaces it by func
# and shift, each with a slow and a fast scene.
proc top_read_modes {} {
    set sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
    set ::clock_tree_built 1

    set_mode func
    set ::mode func
    read_sdc -mode func $sdc
    set_propagated_clock [all_clocks]

    # Scenes come before the constraints, because the port budgets measure
    # the tree in every scene of their mode.
    set_mode shift
    foreach corner $::env(CORNERS) {
        set libraries $::env([string toupper $corner]_LIB_FILES)
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    set ::mode shift
    read_sdc -mode shift $sdc
    set_mode shift
    set_propagated_clock [all_clocks]

    # Commands that name no mode act on func
    set_mode func
    set ::mode func
}
