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

# The platform's own lists follow the slow corner. LVT is the base flavour
# and SLVT is allowed for repair.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT

# Placement, the tree and every repair time the slow and the fast corner.
# The typical list serves only the typical timing view.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES)

# The platform sets this list after the design's file is read, so it is
# forced here. Scan twins (SDF*) stay usable for repair, while the flops
# without one and the clock gates stay barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* \
                                 DFFHQx4* DFFLQx4*

# -----------------------------------------------------------------------------
#  Floorplan
# -----------------------------------------------------------------------------

# Sized from synthesis at N_TERMS = 16 (2,268 um2), with the 4,492 flops
# counted as their scan twins (2,596 um2), at 58% of the core and the aspect
# of the first outline. The die is on a 0.432 um grid in x (sites and M5
# tracks) and on whole rows in y.
export DIE_AREA               = 0 0 78.192 61.020
export CORE_AREA              = 1.080 1.080 77.112 59.940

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

export POST_GLOBAL_PLACE_TCL  = $(POD_SCRIPTS)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(POD_SCRIPTS)/read_source_sdc.tcl
export PRE_DETAIL_PLACE_TCL   = $(POD_SCRIPTS)/read_source_sdc.tcl
export PLACE_DENSITY          = 0.66

# The configuration read mux crowds M4 on the west side. Two sites of
# padding in global placement spread it enough for global routing to end
# without overflow.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2

# -----------------------------------------------------------------------------
#  Spare cells
# -----------------------------------------------------------------------------

# Spare groups for metal-only changes (flow/scripts/spare_cells.tcl), placed
# so that every core_clk register lies within SPARE_RADIUS um of a group with
# core_clk flops, which leaves room for the 20 um on the final layout. Two
# groups with fwd_clk flops stand on the FIFO's write side, one beside the
# write pointer and one beside the write side's reset synchronizer, and
# their flops share those registers' clock net. No group stands in the
# capture row.
export SPARE_RADIUS           = 15
export SPARE_DOMAINS          = core_clk:core_clk fwd_clk:$(FORWARDED_MUX)
export SPARE_COVER            = core_clk
export SPARE_BESIDE           = fwd_clk:u_front.u_capture.wr_*:1 \
                                fwd_clk:u_front.u_capture.u_reset_sync.*:1
export SPARE_KEEPOUT          = u_front.u_capture.rise_q* u_front.u_capture.fall_q*
export SPARE_REACH            = 20

# The FIFO's entry registers span the pod's width and the capture row is
# fixed with gates only, so these fwd_clk registers lie beyond the reach of
# the two write-side groups. The spare check reports them as exempt.
export SPARE_REACH_EXEMPT     = fwd_clk:u_front.u_capture.g_entry* \
                                fwd_clk:u_front.u_capture.rise_q* fwd_clk:u_front.u_capture.fall_q*

# -----------------------------------------------------------------------------
#  Clock trees
# -----------------------------------------------------------------------------

# Clock wires are estimated on M5 (19 ohm/um) rather than at the platform's
# 51 ohm/um, and the trees are built of buffers only, with a strong root.
# TREE_OPTIONS comes from the build tools' rules and holds the skew limit.
export CLOCK_WIRE_LAYER       = M5
export PRE_CTS_TCL            = $(POD_SCRIPTS)/pod_tree_setup.tcl
export CTS_ARGS               = -root_buf BUFx24_ASAP7_75t_L \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                           BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                                $(TREE_OPTIONS)

# Port budgets follow the trees, so the stock repair after the tree is left
# out and the hook repairs once the SDC has been read again. The hook also
# feeds the forwarded mux's shift input from the core_clk root.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(POD_SCRIPTS)/pod_tree.tcl
export SHIFT_CLOCK_PORT       = core_clk
export SHIFT_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_L
export PORT_BUFFER            = BUFx2_ASAP7_75t_L
export FORWARDED_MUX          = u_front.u_capture.u_clock_mux.*

# Each lane gets a chain of one of the tree's buffer types, sized so that
# its delay follows the latency of its capture flops.
export LANE_CLOCK             = fwd_clk
export LANE_DELAY_CELL        = BUFx4_ASAP7_75t_L
export REPORT_CLOCKS          = core_clk fwd_clk

# -----------------------------------------------------------------------------
#  Repair
# -----------------------------------------------------------------------------

# Flat timing at the top reads hold inside the pod about 5 ps worse than
# the pod alone. Most ends inside that margin are scan links at the fast
# corner, so it is not raised further.
export HOLD_SLACK_MARGIN      = 5

# Read again by the hold repair after detailed routing
export ROUTE_MODES_TCL        = $(POD_SCRIPTS)/pod_route_setup.tcl
export ROUTED_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)

# Scan chains stitched again along the tree's leaves, which spares most
# hold cells on scan inputs (flow/scripts/scan_restitch.tcl)
export SCAN_RESTITCH          = 1

# Delay cells for hold repair only, freed by flow/scripts/hold_cells.tcl
export HOLD_CELLS             = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
                                HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# -----------------------------------------------------------------------------
#  Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(POD_SCRIPTS)/pod_route_setup.tcl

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
