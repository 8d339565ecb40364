# =============================================================================
#  top_place_repair.tcl : setup repair of the placed top
# =============================================================================

estimate_parasitics -placement

# The lane nets keep the floorplan's dont_touch, so they stay bare wires.
repair_timing -setup -setup_margin 0 -max_passes 20

report_worst_slack -max
report_tns
