# =============================================================================
#  pod_modes.tcl : both constraint modes at both corners
# =============================================================================

# The flow loads one mode, so each stage after the tree replaces it by func
# and shift, read from the project SDC, with a slow and a fast scene each.
# Repairs and reports then see all four scenes at once.
proc pod_read_modes {} {
    set sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
    set ::clock_tree_built 1

    set_mode func
    set ::mode func
    read_sdc -mode func $sdc
    set_propagated_clock [all_clocks]

    # The scenes come before the constraints, because the port budgets of
    # the SDC measure the tree in every scene of their mode.
    set_mode shift
    foreach corner $::env(CORNERS) {
        set libraries $::env([string toupper $corner]_LIB_FILES)
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    set ::mode shift
    read_sdc -mode shift $sdc
    set_mode shift
    set_propagated_clock [all_clocks]

    # Commands that name no mode act on func, whose first scene is slow
    set_mode func
    set ::mode func
}
