# =============================================================================
#  spares.mk : spare cell checks of both levels
# =============================================================================

# The capture row holds no spare flop, and the pod has one or two groups
# of the forwarded clock.
SPARE_CAPTURE_ROW_ribble_pod  := u_front.u_capture.rise_q* u_front.u_capture.fall_q*
SPARE_GROUP_COUNT_ribble_pod  := fwd_clk:1:2
SPARE_CAPTURE_ROW_ribble_sce  :=
SPARE_GROUP_COUNT_ribble_sce  :=

# SPARE_DIR names a folder of another build that holds the stage's database
# (and 6_final.spef), such as a copy with a fault in it. The report and the
# log are then written there too, so the build's own folders are only read.
spare_folders = $(if $(SPARE_DIR),RESULTS_DIR=$(abspath $(SPARE_DIR)) \
	REPORTS_DIR=$(abspath $(SPARE_DIR)) LOG_DIR=$(abspath $(SPARE_DIR)))

# Design, stage
spare_check = $(call layout_script,$(1),scripts/check_spares.tcl) SPARE_STAGE=$(2) \
	SPARE_CAPTURE_ROW="$(SPARE_CAPTURE_ROW_$(1))" SPARE_GROUP_COUNT="$(SPARE_GROUP_COUNT_$(1))" \
	RUN_LOG_NAME_STEM=check_spares_$(2) $(spare_folders)

.PHONY: check-spares-pod-placed check-spares-pod check-spares-top

check-spares-pod-placed:
	$(call spare_check,ribble_pod,3_place)

check-spares-pod:
	$(call spare_check,ribble_pod,6_final)

check-spares-top:
	$(call spare_check,ribble_sce,6_final) FLOW_VARIANT=$(TOP_VARIANT)

# -----------------------------------------------------------------------------
#  Faults
# -----------------------------------------------------------------------------

# A copy of a stage with one fault (scripts/spare_check_faults.tcl) in
# SPARE_FAULT_DIR, which the checks then read through SPARE_DIR.
SPARE_FAULT_STAGE ?= 6_final
SPARE_FAULT       ?=
SPARE_FAULT_GROUP ?=
SPARE_FAULT_DIR   ?=

spare_fault = $(call layout_script,$(1),scripts/spare_check_faults.tcl) SPARE_FAULT_STAGE=$(SPARE_FAULT_STAGE) \
	SPARE_FAULT=$(SPARE_FAULT) SPARE_FAULT_GROUP=$(SPARE_FAULT_GROUP) \
	SPARE_FAULT_DIR=$(abspath $(SPARE_FAULT_DIR)) RUN_LOG_NAME_STEM=spare_fault_$(SPARE_FAULT)

.PHONY: spare-fault-pod spare-fault-top

spare-fault-pod:
	$(if $(and $(SPARE_FAULT),$(SPARE_FAULT_DIR)),,$(error SPARE_FAULT and SPARE_FAULT_DIR must be given))
	$(call spare_fault,ribble_pod)

spare-fault-top:
	$(if $(and $(SPARE_FAULT),$(SPARE_FAULT_DIR)),,$(error SPARE_FAULT and SPARE_FAULT_DIR must be given))
	$(call spare_fault,ribble_sce) FLOW_VARIANT=$(TOP_VARIANT)
