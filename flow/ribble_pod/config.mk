# =============================================================================
#  config.mk : flow settings of the pod partition
# =============================================================================

export PLATFORM               = asap7
export DESIGN_NAME            = ribble_pod
export DESIGN_NICKNAME        = ribble_pod

POD_SCRIPTS                  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../scripts

# -----------------------------------------------------------------------------
#  Libraries
# -----------------------------------------------------------------------------

# Slow corner only up to placement. LVT is the base flavour and SLVT is
# allowed for repair.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT

# The platform sets this list after the design's file is read, so it is
# forced here. Scan twins (SDF*) stay usable for repair, while the flops
# without one and the clock gates stay barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* \
                                 DFFHQx4* DFFLQx4*

# -----------------------------------------------------------------------------
#  Floorplan
# -----------------------------------------------------------------------------

# Sized from synthesis at N_TERMS = 12 (1,944 um2), with the flops counted as
# their scan twins (2,230 um2), at 58% of the core. The die is on a 0.432 um
# grid in x (sites and M5 tracks) and on whole rows in y.
export DIE_AREA               = 0 0 72.576 56.700
export CORE_AREA              = 1.080 1.080 71.496 55.620

export FOOTPRINT_TCL          = $(POD_SCRIPTS)/pod_pins.tcl
export POST_FLOORPLAN_TCL     = $(POD_SCRIPTS)/scan_swap.tcl
export PDN_TCL                = $(POD_SCRIPTS)/pod_pdn.tcl

export PIN_LAYER              = M5

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M6

# -----------------------------------------------------------------------------
#  Scan
# -----------------------------------------------------------------------------

export SCAN_CHAINS            = 4
export SCAN_ENABLE            = scan_en
export SCAN_IN                = scan_in
export SCAN_OUT               = scan_out

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port unsynchronized.
export SCAN_NOT_LAST          = *.stage[0]*

# -----------------------------------------------------------------------------
#  Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(POD_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(POD_SCRIPTS)/read_source_sdc.tcl
export PRE_DETAIL_PLACE_TCL   = $(POD_SCRIPTS)/read_source_sdc.tcl
export PLACE_DENSITY          = 0.66

# -----------------------------------------------------------------------------
#  Checks
# -----------------------------------------------------------------------------

export TARGET_UTILIZATION       = 58
export UTILIZATION_TOLERANCE    = 4
export SCAN_CHAIN_SPREAD        = 1
export CHECK_SOUTH_PINS         = lane fwd_clk fwd_rst_n
export CHECK_ORDERED_BUSES      = lane
export CHECK_CENTRE_PINS        = fwd_clk core_clk
export CHECK_ADJACENT_PINS      = fwd_clk:fwd_rst_n
export CHECK_NON_SCAN           = *reset_sync*
export CHECK_MACRO_ORIENT       =

# The scan enable reaches about 4,000 pins, so a fanout bound on each net of
# its tree shows that repair has built one.
export CHECK_SCAN_ENABLE_FANOUT = 80
