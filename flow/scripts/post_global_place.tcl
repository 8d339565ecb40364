# =============================================================================
#  post_global_place.tcl : spare groups, then the scan chains
# =============================================================================

# The spare groups go in first, so that the stitch by location takes their
# flops into the chains.
set scripts [file dirname [info script]]
source $scripts/spare_cells.tcl
source $scripts/scan_stitch.tcl
