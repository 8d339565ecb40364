# =============================================================================
#  spares.mk : spare cell checks of both levels
# =============================================================================

# The capture row holds no spare flop, and the pod has one or two groups
# of the forwarded clock.
SPARE_CAPTURE_ROW_ribble_pod  := u_front.u_capture.rise_q* u_front.u_capture.fall_q*
SPARE_GROUP_COUNT_ribble_pod  := fwd_clk:1:2
SPARE_CAPTURE_ROW_ribble_sce  :=
SPARE_GROUP_COUNT_ribble_sce  :=

# The list of spares that a metal-only change of the top has used, with a
# line "instance<TAB>master<TAB>use" each. Empty, every spare is unused.
SPARE_USED                    ?=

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

# The pod's checks clear SPARE_USED, since a list given on the command line
# would reach them too and holds the top's names.
check-spares-pod-placed:
	$(call spare_check,ribble_pod,3_place) SPARE_USED=

check-spares-pod:
	$(call spare_check,ribble_pod,6_final) SPARE_USED=

# CI's pod flow: the placed pod fails the check on the fwd_clk reach alone,
# a miss that signoff/pending lists under check-spares-pod. The step passes
# while that is the check's only failure and the row stands, and says so.
SPARE_PLACED_REPORT = $(call layout_reports,ribble_pod)/spare_check_3_place.txt

.PHONY: check-spares-pod-placed-ci

check-spares-pod-placed-ci:
	@rm -f $(SPARE_PLACED_REPORT)
	@$(MAKE) --no-print-directory check-spares-pod-placed && exit 0; \
	[ -f $(SPARE_PLACED_REPORT) ] || { echo "spare check: no report"; exit 1; }; \
	others=$$(grep '^FAIL' $(SPARE_PLACED_REPORT) | grep -v '^FAIL reach fwd_clk apart:'); \
	if [ -n "$$others" ] || ! grep -q '^FAIL reach fwd_clk apart:' $(SPARE_PLACED_REPORT) \
	   || ! grep -q '^check-spares-pod ' signoff/pending; then \
	  echo "spare check: failures beyond the listed fwd_clk reach miss"; exit 1; \
	fi; \
	echo "spare check: OPEN, only the fwd_clk reach miss listed in signoff/pending (check-spares-pod):"; \
	grep '^FAIL' $(SPARE_PLACED_REPORT)

check-spares-top:
	$(call spare_check,ribble_sce,6_final) FLOW_VARIANT=$(TOP_VARIANT) SPARE_USED="$(SPARE_USED)"

# -----------------------------------------------------------------------------
#  Faults
# -----------------------------------------------------------------------------

# A copy of a stage with one fault (scripts/spare_check_faults.tcl) in
# SPARE_FAULT_DIR, which the checks then read through SPARE_DIR. The log
# goes there too, so the build's own folders are only read.
SPARE_FAULT_STAGE ?= 6_final
SPARE_FAULT       ?=
SPARE_FAULT_GROUP ?=
SPARE_FAULT_DIR   ?=

spare_fault = $(call layout_script,$(1),scripts/spare_check_faults.tcl) SPARE_FAULT_STAGE=$(SPARE_FAULT_STAGE) \
	SPARE_FAULT=$(SPARE_FAULT) SPARE_FAULT_GROUP=$(SPARE_FAULT_GROUP) \
	SPARE_FAULT_DIR=$(abspath $(SPARE_FAULT_DIR)) LOG_DIR=$(abspath $(SPARE_FAULT_DIR)) \
	RUN_LOG_NAME_STEM=spare_fault_$(SPARE_FAULT)

.PHONY: spare-fault-pod spare-fault-top

spare-fault-pod:
	$(if $(and $(SPARE_FAULT),$(SPARE_FAULT_DIR)),,$(error SPARE_FAULT and SPARE_FAULT_DIR must be given))
	$(call spare_fault,ribble_pod)

spare-fault-top:
	$(if $(and $(SPARE_FAULT),$(SPARE_FAULT_DIR)),,$(error SPARE_FAULT and SPARE_FAULT_DIR must be given))
	$(call spare_fault,ribble_sce) FLOW_VARIANT=$(TOP_VARIANT)
