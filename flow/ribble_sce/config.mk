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

# The pod's abstract and slow timing view come from its own flow. Another
# view of the pod may be given on make's command line.
POD_VIEWS                    := $(abspath $(TOP_DIR)../../build/ribble_pod/views)
POD_LEF                      ?= $(POD_VIEWS)/ribble_pod.lef
POD_LIB                      ?= $(wildcard $(POD_VIEWS)/ribble_pod_slow.lib)

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(POD_LEF)
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(POD_LIB)
export GDS_ALLOW_EMPTY        = fakeram.*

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
export POST_FLOORPLAN_TCL     = $(TOP_SCRIPTS)/scan_swap.tcl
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
export POST_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(TOP_SCRIPTS)/read_source_sdc.tcl
export POST_RESIZE_TCL        = $(TOP_SCRIPTS)/top_place_repair.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_SCRIPTS)/read_source_sdc.tcl
