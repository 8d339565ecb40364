# =============================================================================
#  Makefile : synthesis, layout and checks of Ribble-SCE
# =============================================================================

SHELL                         := /bin/bash
BUILD                         := build
THREADS                       ?= 8
N_TERMS                       ?= 16

# Both levels are laid out at the 1,250 MHz grade's core period. The sign-off
# configurations and the checks of each grade set their own.
CORE_PERIOD_PS                ?= 800.0
export CORE_PERIOD_PS

FLOW_HOME                     ?= /opt/orfs/flow
PLATFORM                      := asap7
KIT_DIR                       := $(FLOW_HOME)/platforms/$(PLATFORM)
KIT_LEF                       := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                                 $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SIGNOFF_DIR                   ?= /opt/signoff
PYTHON_EXE                    ?= python3

WRAPPERS                      := rtl/ribble_clock_gate.sv rtl/ribble_clock_mux.sv rtl/ribble_sync.sv \
                                 rtl/ribble_reset_sync.sv rtl/ribble_sram_256x64.sv

# -----------------------------------------------------------------------------
#  Designs
# -----------------------------------------------------------------------------

DESIGNS                       := ribble_pod ribble_sce
PROVE_DESIGNS                 := ribble_pod

RTL_ribble_pod                := $(sort $(wildcard rtl/ribble_pod*.sv)) $(filter-out %sram_256x64.sv,$(WRAPPERS))
SDC_ribble_pod                ?= constraints/ribble_pod.sdc
SYNTH_PARAMS_ribble_pod       := N_TERMS=$(N_TERMS)
SCAN_OUTPUTS_ribble_pod       := scan_out
PROVE_STAGE_ribble_pod        := 3_place
FLOORPLAN_SCRIPTS_ribble_pod  := flow/scripts/pod_pins.tcl flow/scripts/pod_pdn.tcl \
                                 flow/scripts/scan_swap.tcl
PLACE_SCRIPTS_ribble_pod      := flow/scripts/post_global_place.tcl flow/scripts/spare_cells.tcl \
                                 flow/scripts/scan_stitch.tcl flow/scripts/read_source_sdc.tcl
CTS_SCRIPTS_ribble_pod        := flow/scripts/pod_tree_setup.tcl flow/scripts/pod_tree.tcl \
                                 flow/scripts/pod_modes.tcl flow/scripts/pod_lane_delay.tcl \
                                 flow/scripts/pod_lane_timing.tcl flow/scripts/hold_cells.tcl \
                                 flow/scripts/scan_restitch.tcl
ROUTE_SCRIPTS_ribble_pod      := flow/scripts/pod_route_setup.tcl flow/scripts/pod_modes.tcl \
                                 flow/scripts/hold_cells.tcl

RTL_ribble_sce                := $(sort $(wildcard rtl/*.sv))
SDC_ribble_sce                ?= constraints/ribble_sce.sdc
SYNTH_PARAMS_ribble_sce       := N_TERMS=$(N_TERMS)
SYNTH_BLACKBOXES_ribble_sce   := ribble_pod

# Design rules first, since the tool rules read their per-design lists.
include $(sort $(wildcard flow/*/rules.mk))
include $(sort $(wildcard tools/*.mk))
include flow/spare_map.mk
include flow/spares.mk

POD_RESULTS                   := $(call layout_results,ribble_pod)
POD_REPORTS                   := $(call layout_reports,ribble_pod)

.DEFAULT_GOAL := place-pod

# -----------------------------------------------------------------------------
#  Synthesis
# -----------------------------------------------------------------------------

.PHONY: synth-pod synth-top lint

synth-pod: $(call netlist,ribble_pod)

synth-top: $(call netlist,ribble_sce)

lint: $(LINT_CELLS)
	$(call lint_rtl,ribble_pod)
	$(call lint_rtl,ribble_sce)

# -----------------------------------------------------------------------------
#  Pod layout
# -----------------------------------------------------------------------------

.PHONY: floorplan-pod place-pod cts-pod grt-pod route-pod finish-pod lane-skew-pod clocks-pod timing-pod views-pod signoff-pod report-pod check-pod image-pod equivalence-pod ci-pod early-pod

floorplan-pod: $(call layout_work,ribble_pod)/staged
	$(call layout_stage,ribble_pod,floorplan)

place-pod: $(call layout_work,ribble_pod)/staged
	$(call layout_stage,ribble_pod,place)

# Timing report, DEF and netlist of the placed pod. The checks of the same
# run leave their verdict in 3_ci_checks.txt, which check-pod reads.
report-pod: place-pod
	@[ $(POD_RESULTS)/3_place.def -nt $(POD_RESULTS)/3_place.odb ] \
	  || { rm -f $(POD_REPORTS)/3_ci_checks.txt; \
	       $(call layout_script,ribble_pod,flow/scripts/pod_report.tcl) || true; }

check-pod: report-pod
	@status=0; \
	python3 scripts/check_floorplan.py --def $(POD_RESULTS)/3_place.def \
	  --config flow/ribble_pod/config.mk --limits signoff/ribble_pod.limits.toml \
	  $(foreach lef,$(KIT_LEF),--lef $(lef)) --report $(POD_REPORTS)/3_floorplan_check.txt \
	  || status=1; \
	echo "placed pod checks: $$(paste -sd ';' $(POD_REPORTS)/3_ci_checks.txt)"; \
	grep -qx pass $(POD_REPORTS)/3_ci_checks.txt || status=1; \
	exit $$status

equivalence-pod: report-pod
	$(MAKE) --no-print-directory prove-ribble_pod

# Every check runs even when an earlier one fails, so one CI run shows all faults.
ci-pod:
	@status=0; \
	$(MAKE) --no-print-directory check-pod || status=1; \
	$(MAKE) --no-print-directory check-spares-pod-placed-ci || status=1; \
	$(MAKE) --no-print-directory equivalence-pod || status=1; \
	exit $$status

early-pod: report-pod
	signoff run signoff/ribble_pod_1250.toml --early $(POD_RESULTS)/3_place.def

image-pod: doc/images/ribble_pod_placed.png

doc/images/ribble_pod_placed.png: report-pod
	@mkdir -p $(@D)
	$(call layout_image,ribble_pod,flow/scripts/draw_layout.tcl,$(POD_RESULTS)/3_place.def,$@)

# The routed pod, once finish-pod has written it
.PHONY: image-routed-pod

image-routed-pod:
	$(call layout_image,ribble_pod,flow/scripts/draw_layout.tcl,$(POD_RESULTS)/6_final.def,doc/images/ribble_pod_routed.png)

cts-pod: $(call layout_work,ribble_pod)/staged
	$(call layout_stage,ribble_pod,cts)

grt-pod: $(call layout_work,ribble_pod)/staged
	$(call layout_stage,ribble_pod,grt)

route-pod: $(call layout_work,ribble_pod)/staged
	$(call layout_stage,ribble_pod,route)

finish-pod: $(call layout_work,ribble_pod)/staged
	$(call layout_stage,ribble_pod,finish)

# Views for the top, each mode and corner in a session of its own, from a
# copy of the SDC without its set_driving_cell lines. The func views keep
# the names without the mode, under which the top's layout reads them.
POD_VIEWS                     := $(BUILD)/ribble_pod/views
VIEW_CORNERS                  := slow fast typical
POD_VIEW_MODES                := func shift

# The pod's view of a mode and corner
pod_view                       = $(POD_VIEWS)/ribble_pod_$(if $(filter func,$(1)),,$(1)_)$(2).lib

.PHONY: views-pod-final

views-pod: finish-pod
	$(MAKE) --no-print-directory views-pod-final

# The same views of the final layout as it stands, without running the flow
views-pod-final:
	@mkdir -p $(POD_VIEWS)
	grep -v set_driving_cell $(SDC_ribble_pod) > $(POD_VIEWS)/ribble_pod_views.sdc
	$(foreach mode,$(POD_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call layout_script,ribble_pod,flow/scripts/pod_views.tcl) CORNERS=$(corner) \
	    VIEW_MODE=$(mode) VIEW_CORNERS="$(VIEW_CORNERS)" VIEWS_DIR=$(abspath $(POD_VIEWS)) \
	    RUN_LOG_NAME_STEM=pod_views_$(mode)_$(corner) > /dev/null &&)) true
	cp $(foreach file,6_final.v 6_final.spef 6_final.def 6_final.gds,$(POD_RESULTS)/$(file)) $(POD_VIEWS)/
	@ls $(POD_VIEWS)

# Lane skew of the final layout, or of LANE_STAGE
lane-skew-pod:
	$(call layout_script,ribble_pod,scripts/lane_skew.tcl)

# Insertion and skew of both trees in the final layout, or in CLOCK_STAGE
clocks-pod:
	$(call layout_script,ribble_pod,scripts/clock_report.tcl)

# Hold repair cells by the kind of end they serve, in the final layout or
# in HOLD_STAGE. HOLD_RESULTS names another results folder.
HOLD_STAGE                    ?= 6_final

.PHONY: hold-repair-pod

hold-repair-pod:
	$(call layout_script,ribble_pod,scripts/hold_repair.tcl) HOLD_STAGE=$(HOLD_STAGE) \
	  RUN_LOG_NAME_STEM=hold_repair_$(HOLD_STAGE)

# Slack of the final layout, or of TIMING_STAGE, in both modes and corners
timing-pod:
	$(call layout_script,ribble_pod,flow/scripts/pod_timing.tcl)

# Whole sign-off of the routed pod, tens of minutes
signoff-pod: views-pod
	signoff run signoff/ribble_pod.toml -j $(THREADS) --out $(BUILD)/signoff/ribble_pod

.PHONY: clean-pod
clean-pod:
	rm -rf $(BUILD)/ribble_pod $(BUILD)/synth/ribble_pod $(call prove_dir,ribble_pod)

# Flat checks of the block and the whole sign-off
include flow/signoff.mk

# Hand-off views for chip integration
include flow/handoff.mk

# Asynchronous resets reaching registers that they do not clear
include flow/reset_reach.mk


