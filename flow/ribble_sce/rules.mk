# =============================================================================
#  rules.mk : layout targets of the top level
# =============================================================================

# Read by the stage stamps and by synthesis of the top, so this file must be
# included ahead of the tool rules.
FLOORPLAN_SCRIPTS_ribble_sce := flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl \
                                flow/scripts/scan_swap.tcl
PLACE_SCRIPTS_ribble_sce     := flow/scripts/scan_stitch.tcl flow/scripts/read_source_sdc.tcl \
                                flow/scripts/top_place_repair.tcl
SYNTH_MACRO_LIBS_ribble_sce   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

TOP_WORK    = $(abspath $(BUILD)/ribble_sce)
TOP_RESULTS = $(TOP_WORK)/results/asap7/ribble_sce/base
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
	signoff run signoff/ribble_sce.toml --early $(call netlist,ribble_sce)

early-top: floorplan-top place-top
	signoff run signoff/ribble_sce.toml --early $(TOP_RESULTS)/2_floorplan.odb.def
	signoff run signoff/ribble_sce.toml --early $(TOP_RESULTS)/3_place.odb.def

# -----------------------------------------------------------------------------
#  Pictures
# -----------------------------------------------------------------------------

.PHONY: images-top

images-top: floorplan-top place-top
	@mkdir -p $(TOP_IMAGES)
	$(call layout_image,ribble_sce,flow/scripts/draw_layout.tcl,$(TOP_RESULTS)/2_floorplan.odb.def,$(TOP_IMAGES)/ribble_sce_floorplan.png)
	$(call layout_image,ribble_sce,flow/scripts/draw_layout.tcl,$(TOP_RESULTS)/3_place.odb.def,$(TOP_IMAGES)/ribble_sce_placed.png)

.PHONY: clean-top
clean-top:
	rm -rf $(BUILD)/ribble_sce/results $(BUILD)/ribble_sce/logs $(BUILD)/ribble_sce/reports \
	  $(BUILD)/ribble_sce/objects $(TOP_WORK)/staged $(BUILD)/synth/ribble_sce

# The placed picture that the README shows
.PHONY: image-top

image-top: images-top
	cp $(TOP_IMAGES)/ribble_sce_placed.png doc/images/ribble_sce_placed.png
