# =============================================================================
#  rules.mk : layout targets of the top level
# =============================================================================

# Read by the stage stamps and by synthesis of the top, so this file must be
# included ahead of the tool rules.
# A new pod abstract or view lays the top out again from its floorplan.
TOP_POD_VIEWS                := $(wildcard $(addprefix $(BUILD)/ribble_pod/views/,\
                                  ribble_pod.lef ribble_pod_slow.lib ribble_pod_fast.lib 6_final.gds))
FLOORPLAN_SCRIPTS_ribble_sce := flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl \
                                flow/scripts/scan_swap.tcl flow/scripts/top_sram_gates.tcl \
                                $(TOP_POD_VIEWS)
PLACE_SCRIPTS_ribble_sce     := flow/scripts/post_global_place.tcl flow/scripts/spare_cells.tcl \
                                flow/scripts/scan_stitch.tcl flow/scripts/read_source_sdc.tcl \
                                flow/scripts/top_place_repair.tcl
CTS_SCRIPTS_ribble_sce       := flow/scripts/top_tree_setup.tcl flow/scripts/top_tree.tcl \
                                flow/scripts/top_modes.tcl flow/scripts/top_clock_nets.tcl \
                                scripts/top_sram_tree_lib.py flow/scripts/hold_cells.tcl \
                                flow/scripts/scan_restitch.tcl
ROUTE_SCRIPTS_ribble_sce     := flow/scripts/top_route_setup.tcl flow/scripts/top_modes.tcl \
                                flow/scripts/hold_cells.tcl flow/scripts/vt_recover.tcl \
                                flow/scripts/hold_recover.tcl
SYNTH_MACRO_LIBS_ribble_sce   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# The layout variant that reports, checks, views and the hand-off read. The
# stages of the flow build base.
TOP_VARIANT ?= base
TOP_WORK    = $(abspath $(BUILD)/ribble_sce)
TOP_BASE    = $(TOP_WORK)/results/asap7/ribble_sce/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/ribble_sce/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/ribble_sce/base
TOP_IMAGES  = $(BUILD)/ribble_sce/images

# -----------------------------------------------------------------------------
#  Floorplan
# -----------------------------------------------------------------------------

.PHONY: floorplan-top bumps-top

# The DEF is written by a second call, because the flow lists the databases
# it can convert when it starts.
floorplan-top: $(TOP_WORK)/staged
	$(call layout_stage,ribble_sce,floorplan)
	$(call layout_stage,ribble_sce,2_floorplan.odb.def)

bumps-top: floorplan-top
	python3 scripts/bumps.py $(TOP_RESULTS)/2_floorplan.odb.def flow/ribble_sce/bumps.toml

# -----------------------------------------------------------------------------
#  Placement
# -----------------------------------------------------------------------------

.PHONY: place-top channels-top early-top

place-top: $(TOP_WORK)/staged
	$(call layout_stage,ribble_sce,place)
	$(call layout_stage,ribble_sce,3_place.odb.def)

channels-top: place-top
	$(call layout_script,ribble_sce,flow/scripts/top_channels.tcl)

# Before the pod's views exist the top is judged from its netlist alone.
.PHONY: early-top-synth

early-top-synth: synth-top
	signoff run signoff/ribble_sce_1250.toml --early $(call netlist,ribble_sce)

early-top: floorplan-top place-top
	signoff run signoff/ribble_sce_1250.toml --early $(TOP_RESULTS)/2_floorplan.odb.def
	signoff run signoff/ribble_sce_1250.toml --early $(TOP_RESULTS)/3_place.odb.def

# -----------------------------------------------------------------------------
#  Clock trees, routing and GDS
# -----------------------------------------------------------------------------

.PHONY: cts-top grt-top route-top finish-top gds-top

# The tree builder's copy of the SRAM view, with the SRAM lead as insertion
SRAM_TREE_LIB = $(TOP_WORK)/objects/asap7/ribble_sce/base/fakeram_256x64_tree.lib

$(SRAM_TREE_LIB): scripts/top_sram_tree_lib.py flow/ribble_sce/config.mk
	python3 scripts/top_sram_tree_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $@ \
	  --lead-ps $$(sed -n 's/^export SRAM_LEAD *= *//p' flow/ribble_sce/config.mk)

# The pod's GDS as the GDS merge reads it, from the same kit files as the
# merge for ASAP7_USE_VT
POD_GDS       ?= $(abspath $(BUILD)/ribble_pod/views/6_final.gds)
POD_MERGE_GDS  = $(TOP_WORK)/objects/asap7/ribble_sce/base/ribble_pod_merge.gds
MERGE_KIT_GDS  = $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(POD_MERGE_GDS): $(POD_GDS) flow/scripts/pod_merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/scripts/pod_merge_gds.py $(POD_GDS) $@ $(foreach gds,$(MERGE_KIT_GDS),--kit $(gds))

# Each target goes on from the last stage that is up to date.
cts-top: $(TOP_WORK)/staged $(SRAM_TREE_LIB)
	$(call layout_stage,ribble_sce,cts)

grt-top: $(TOP_WORK)/staged $(SRAM_TREE_LIB)
	$(call layout_stage,ribble_sce,grt)

route-top: $(TOP_WORK)/staged $(SRAM_TREE_LIB)
	$(call layout_stage,ribble_sce,route)

finish-top: $(TOP_WORK)/staged $(SRAM_TREE_LIB) $(POD_MERGE_GDS)
	$(call layout_stage,ribble_sce,finish)

# The GDS merge alone, on the final layout as it stands
gds-top: $(POD_MERGE_GDS)
	$(call layout_stage,ribble_sce,do-gds)

# -----------------------------------------------------------------------------
#  Reports
# -----------------------------------------------------------------------------

.PHONY: timing-top clocks-top hold-repair-top

# Slack in both modes and corners, of the final layout or of TIMING_STAGE
timing-top:
	$(call layout_script,ribble_sce,flow/scripts/top_timing.tcl) FLOW_VARIANT=$(TOP_VARIANT)

# Insertion, skew and SRAM lead of the core tree, of the final layout or
# of CLOCK_STAGE
clocks-top:
	$(call layout_script,ribble_sce,scripts/top_clock_report.tcl) FLOW_VARIANT=$(TOP_VARIANT)

# Hold repair cells by the kind of end they serve, as hold-repair-pod
hold-repair-top:
	$(call layout_script,ribble_sce,scripts/hold_repair.tcl) HOLD_STAGE=$(HOLD_STAGE) \
	  RUN_LOG_NAME_STEM=hold_repair_$(HOLD_STAGE)

# -----------------------------------------------------------------------------
#  Pictures
# -----------------------------------------------------------------------------

.PHONY: images-top

images-top: floorplan-top place-top
	@mkdir -p $(TOP_IMAGES)
	$(call layout_image,ribble_sce,flow/scripts/draw_layout.tcl,$(TOP_RESULTS)/2_floorplan.odb.def,$(TOP_IMAGES)/ribble_sce_floorplan.png)
	$(call layout_image,ribble_sce,flow/scripts/draw_layout.tcl,$(TOP_RESULTS)/3_place.odb.def,$(TOP_IMAGES)/ribble_sce_placed.png)

# The routed top, once finish-top has written it
.PHONY: image-routed-top

image-routed-top:
	@mkdir -p $(TOP_IMAGES)
	$(call layout_image,ribble_sce,flow/scripts/draw_layout.tcl,$(TOP_RESULTS)/6_final.def,$(TOP_IMAGES)/ribble_sce_routed.png)
	cp $(TOP_IMAGES)/ribble_sce_routed.png doc/images/ribble_sce_routed.png

.PHONY: clean-top
clean-top:
	rm -rf $(BUILD)/ribble_sce/results $(BUILD)/ribble_sce/logs $(BUILD)/ribble_sce/reports \
	  $(BUILD)/ribble_sce/objects $(TOP_WORK)/staged $(BUILD)/synth/ribble_sce

# The placed picture that the README shows
.PHONY: image-top

image-top: images-top
	cp $(TOP_IMAGES)/ribble_sce_placed.png doc/images/ribble_sce_placed.png

# -----------------------------------------------------------------------------
#  Hand-off views
# -----------------------------------------------------------------------------

# One session for each mode and corner, from a copy of the SDC without its
# set_driving_cell lines. Each session reads the pod's view of its own mode
# and corner. The layout runs at two corners, so the typical libraries are
# named here for the views alone.
TOP_VIEWS      = $(BUILD)/ribble_sce/views$(if $(filter-out base,$(TOP_VARIANT)),_$(TOP_VARIANT))
TOP_VIEW_MODES = func shift

.PHONY: views-top

views-top:
	@mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(SDC_ribble_sce) > $(TOP_VIEWS)/ribble_sce_views.sdc
	$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call layout_script,ribble_sce,flow/scripts/top_views.tcl) FLOW_VARIANT=$(TOP_VARIANT) CORNERS=$(corner) \
	    VIEW_MODE=$(mode) VIEW_CORNERS="$(VIEW_CORNERS)" VIEWS_DIR=$(abspath $(TOP_VIEWS)) \
	    POD_LIB=$(abspath $(call pod_view,$(mode),slow)) POD_FAST_LIB=$(abspath $(call pod_view,$(mode),fast)) \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(abspath $(call pod_view,$(mode),typical))' \
	    RUN_LOG_NAME_STEM=top_views_$(mode)_$(corner) > /dev/null &&)) true
	cp $(foreach file,6_final.v 6_final.spef 6_final.def 6_final.gds,$(TOP_RESULTS)/$(file)) $(TOP_VIEWS)/
	@ls $(TOP_VIEWS)
