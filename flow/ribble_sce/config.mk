# =============================================================================
#  config.mk : flow settings of the top level
# =============================================================================

export PLATFORM               = asap7
export DESIGN_NAME            = ribble_sce
export DESIGN_NICKNAME        = ribble_sce

TOP_DIR                      := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TOP_SCRIPTS                  := $(TOP_DIR)../scripts

# -----------------------------------------------------------------------------
#  Libraries and macros
# -----------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT

# The platform sets this list after the design's file is read, so it is
# forced here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* \
                                 DFFHQx4* DFFLQx4*

# The pod's abstract, timing views and GDS come from its own flow. Another
# view of the pod may be given on make's command line.
POD_VIEWS                    := $(abspath $(TOP_DIR)../../build/ribble_pod/views)
POD_LEF                      ?= $(POD_VIEWS)/ribble_pod.lef
POD_LIB                      ?= $(wildcard $(POD_VIEWS)/ribble_pod_slow.lib)
POD_FAST_LIB                 ?= $(wildcard $(POD_VIEWS)/ribble_pod_fast.lib)
SRAM_LIB                      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(POD_LEF)
export ADDITIONAL_LIBS        = $(SRAM_LIB) $(POD_LIB)
export GDS_ALLOW_EMPTY        = fakeram.*

# The merge adds every GDS it reads into the cells of the same name, so the
# pod's own GDS would draw the kit cells and the shared vias a second time.
# It reads instead a copy made by rules.mk from POD_GDS, in which the kit
# cells are references only and the pod's vias carry the pod's name.
export ADDITIONAL_GDS         = $(OBJECTS_DIR)/ribble_pod_merge.gds

# Every step times the slow and the fast corner. The SRAM has a typical
# view only, which serves both, derated by the SDC.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(POD_LIB)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(POD_FAST_LIB)

# -----------------------------------------------------------------------------
#  Floorplan
# -----------------------------------------------------------------------------

# The core starts one row above the die edge, so the lowest rail stays
# inside the die beside the pods, which abut that edge.
export DIE_AREA               = 0 0 360 180
export CORE_AREA              = 0 0.27 359.964 179.82

# Pods, SRAMs, taps and pins are all placed by the floorplan script, which
# leaves nothing to the stock macro, tap and pin steps.
export FOOTPRINT_TCL          = $(TOP_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL     = $(TOP_SCRIPTS)/top_sram_gates.tcl

# Each SRAM has a clock gate of its own, strong enough for its clock pin
export SRAM_GATE_CELL         = ICGx8DC_ASAP7_75t_L
export TAPCELL_TCL            = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL                = $(TOP_SCRIPTS)/top_pdn.tcl

export MACRO_ROWS_HALO_X      = 0.5
export MACRO_ROWS_HALO_Y      = 0.5
export MACRO_PLACE_HALO       = 0.5 0.5

export SCAN_ENABLE            = scan_en
export SCAN_CHAINS            = 4
export SCAN_IN                = scan_in
export SCAN_OUT               = scan_out
export SCAN_FIRST_PORT        = 16

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port unsynchronized.
export SCAN_NOT_LAST          = *.stage[0]*

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7

# -----------------------------------------------------------------------------
#  Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# The write bus and the trigger merge cross the SRAM field, and the stock
# placement stage buffers them for slew alone, so setup is repaired after
# the resize step and the result legalized by detailed placement.
export POST_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(TOP_SCRIPTS)/read_source_sdc.tcl
export POST_RESIZE_TCL        = $(TOP_SCRIPTS)/top_place_repair.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_SCRIPTS)/read_source_sdc.tcl

# -----------------------------------------------------------------------------
#  Spare cells
# -----------------------------------------------------------------------------

# Spare groups for metal-only changes (flow/scripts/spare_cells.tcl), placed
# so that every core_clk and every ring_clk register lies within SPARE_RADIUS
# um of a group with flops of its domain, which leaves room for the 30 um on
# the final layout. The ring_clk groups cover the ring node's registers.
export SPARE_RADIUS           = 25
export SPARE_DOMAINS          = core_clk:$(CORE_CLOCK_MUX) ring_clk:$(RING_CLOCK_MUX)
export SPARE_COVER            = core_clk ring_clk
export SPARE_REACH            = 30

# -----------------------------------------------------------------------------
#  Clock trees
# -----------------------------------------------------------------------------

# Clock wires are estimated on M5, as in the pod, and the trees are built of
# buffers only, with a strong root. TREE_OPTIONS comes from the build tools'
# rules and holds a skew limit of 30 ps on the registers, which leaves room
# for the SRAM lead and the pods inside the block's 100 ps.
export CLOCK_WIRE_LAYER       = M5
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/top_tree_setup.tcl
export CTS_ARGS               = -root_buf BUFx24_ASAP7_75t_L \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                           BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                                $(TREE_OPTIONS)

# The core clock mux is moved under its pin before the tree is built. The
# tree builder reads a copy of the SRAM's view that states SRAM_LEAD ps of
# insertion. It balances at SS, and the lead at FF comes out at 40 to 55%
# of it. At 58 ps the least lead at FF was 18 to 20 ps on the layouts built
# at 800 ps; at 66 ps it is 26.9 ps, and the block's skew 89.6 ps.
export CORE_CLOCK_PORT        = core_clk
export CORE_CLOCK_MUX         = u_core_clock_mux.*
export RING_CLOCK_MUX         = u_ring_clock_mux.*
export RING_DELAY_CELL        = BUFx4_ASAP7_75t_L
export SRAM_MASTER            = fakeram_256x64
export SRAM_CLOCK_PIN         = clk
export SRAM_LEAD              = 66
export SRAM_TREE_LIB          = $(OBJECTS_DIR)/fakeram_256x64_tree.lib

# Pod clock pins later than the earliest by more than POD_PIN_SKEW ps get
# their driver sized among POD_PIN_BUFFERS (flow/scripts/top_tree.tcl)
export POD_INSTANCES          = u_pod0 u_pod1 u_pod2 u_pod3
export POD_CLOCK_PIN          = core_clk
export POD_PIN_SKEW           = 5
export POD_PIN_BUFFERS        = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# SRAMs with less lead than SRAM_LEAD_FLOOR ps at FF, on placement
# estimates, get their gate's driver sized among the same buffers
export SRAM_LEAD_FLOOR        = 26

# Port budgets follow the trees, so the stock repair after the tree is left
# out and the hook repairs once both modes have been read. The hook first
# delays the ring tree to the core tree's mean, since both carry scan_clk
# in mode shift.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_SCRIPTS)/top_tree.tcl
export PORT_BUFFER            = BUFx2_ASAP7_75t_L
export CLOCK_PORTS            = core_clk ring_clk scan_clk
export CLOCK_PORT_BUFFER      = BUFx12f_ASAP7_75t_L

# Clock report
export REPORT_CLOCKS          = core_clk ring_clk
export POD_CLOCK_REPORT       = $(abspath $(TOP_DIR)../../build/ribble_pod/reports/asap7/ribble_pod/base/clock_report_6_final.txt)

# -----------------------------------------------------------------------------
#  Repair
# -----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN      = 5

# After the global route repairs, hold cells on paths within the setup
# distance are removed where hold keeps the margin (flow/scripts/hold_recover.tcl),
# and the Vt recovery keeps a setup margin (flow/scripts/vt_recover.tcl), in ps
# on global route parasitics
export HOLD_RECOVER_SETUP_NEAR = 40
export HOLD_RECOVER_MARGIN    = 10
export HOLD_RECOVER_CELLS     = HB*
export VT_RECOVER_MARGIN      = 20

# Read again by the hold repair after detailed routing
export ROUTE_MODES_TCL        = $(TOP_SCRIPTS)/top_route_setup.tcl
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

export PRE_GLOBAL_ROUTE_TCL   = $(TOP_SCRIPTS)/top_route_setup.tcl
