# =============================================================================
#  read_source_sdc.tcl : project SDC read again after scan stitching
# =============================================================================

# The flow's own SDC was written while the scan ports still drove nothing,
# which dropped the exceptions on them, so each stage after the stitch reads
# the source once more.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
