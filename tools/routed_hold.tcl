# ============================================================================
# routed_hold.tcl : hold repair of the routed layout on extracted wires
# ============================================================================

# Hold is repaired at global route to the margin alone, and detailed routing
# took up to 7 ps of it at FF. laypnr's repair_routed_timing extracts the
# routed layout, repairs hold to the same margin with the hold cells freed,
# and routes the changes. It runs ahead of the filler cells, in a session
# of its own: called in the detailed routing session at the top, laypnr
# stopped with an internal error after extraction. The stage clears the
# flow's own variables of the earlier stages, so the design's route setup,
# which reads both modes, and the margin come under names of its own.
source $::env(ROUTE_MODES_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)

repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_args [list {*}$::env(HOLD_REPAIR_OPTIONS)]

set_dont_use $::env(HOLD_CELLS)
