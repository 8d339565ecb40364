# =============================================================================
#  handoff.mk : hand-off views of the block for chip integration
# =============================================================================

HANDOFF_DIR               := $(BUILD)/handoff
HANDOFF_CHECKS            := $(HANDOFF_DIR)/checks
HANDOFF_MODES             := func shift
HANDOFF_GRADES            := $(GRADES)
HANDOFF_THREADS           := 4
HANDOFF_LOGS               = $(TOP_WORK)/logs/$(PLATFORM)/ribble_sce/$(TOP_VARIANT)

# An SDC is written for each grade, mode and corner, because the committed SDC
# counts the port budgets from the clock's mean arrival at the corner that is
# loaded: one SDC written at the slow corner timed a port's hold at the fast
# corner 1.1 ps apart. Each is read back at its own corner, where its worst
# slack must lie within this many ps of that of the committed SDC.
HANDOFF_SLACK_TOLERANCE   := 0.5

HANDOFF_POD_CELL          := ribble_pod
HANDOFF_POD_COUNT         := 4

# -----------------------------------------------------------------------------
#  Files
# -----------------------------------------------------------------------------

# A copied file: hand-off name, source, and the target and command that
# wrote the source. The writer's text holds no comma.
define handoff_copy
HANDOFF_COPIES       += $(1)
HANDOFF_SOURCE_$(1)  := $(2)
HANDOFF_WRITER_$(1)  := $(3)
endef

$(eval $(call handoff_copy,ribble_sce.gds,$(TOP_RESULTS)/6_final.gds,make finish-top: GDS merge of the finish stage (KLayout)))
$(eval $(call handoff_copy,ribble_sce.lef,$(TOP_VIEWS)/ribble_sce.lef,make views-top: write_abstract_lef in flow/scripts/top_views.tcl))
$(eval $(call handoff_copy,ribble_pod.lef,$(POD_VIEWS)/ribble_pod.lef,make views-pod-final: write_abstract_lef in flow/scripts/pod_views.tcl))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call handoff_copy,ribble_sce_$(mode)_$(corner).lib,$(TOP_VIEWS)/ribble_sce_$(mode)_$(corner).lib,make views-top: write_timing_model in flow/scripts/top_views.tcl))\
  $(eval $(call handoff_copy,ribble_pod_$(mode)_$(corner).lib,$(call pod_view,$(mode),$(corner)),make views-pod-final: write_timing_model in flow/scripts/pod_views.tcl))))

$(eval $(call handoff_copy,ribble_sce.v,$(TOP_RESULTS)/6_final.v,make finish-top: write_verilog of the final report stage))
$(eval $(call handoff_copy,ribble_pod.v,$(POD_RESULTS)/6_final.v,make finish-pod: write_verilog of the final report stage))
$(eval $(call handoff_copy,ribble_sce.spef,$(TOP_RESULTS)/6_final.spef,make finish-top: extract_parasitics and write_spef of the final report stage))
$(eval $(call handoff_copy,ribble_pod.spef,$(POD_RESULTS)/6_final.spef,make finish-pod: extract_parasitics and write_spef of the final report stage))
$(eval $(call handoff_copy,ribble_pod_spares.csv,$(SPARE_MAP_POD),make spare-map-pod: scripts/spare_map.tcl))
$(eval $(call handoff_copy,ribble_sce_spares.csv,$(SPARE_MAP_TOP),make spare-map-top: scripts/spare_map.tcl))

HANDOFF_SDCS              := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
                               $(foreach corner,$(VIEW_CORNERS),ribble_sce_$(grade)_$(mode)_$(corner).sdc)))
$(foreach sdc,$(HANDOFF_SDCS),\
  $(eval HANDOFF_WRITER_$(sdc) := make handoff-sdc: write_sdc in flow/scripts/write_sdc.tcl))

HANDOFF_REPORTS           := checks/sdc_reference.txt checks/sdc_read_back.txt checks/gds_cells.txt \
                             checks/gds_kit_cells.txt
HANDOFF_WRITER_checks/sdc_reference.txt := make handoff-sdc: report_worst_slack in flow/scripts/write_sdc.tcl
HANDOFF_WRITER_checks/sdc_read_back.txt := make handoff-check-sdc: flow/scripts/read_back_sdc.tcl
HANDOFF_WRITER_checks/gds_cells.txt     := make handoff-check-gds: KLayout reading of both GDS
HANDOFF_WRITER_checks/gds_kit_cells.txt := make handoff-check-gds-cells: scripts/check_gds_cells.py

HANDOFF_FILES             := $(HANDOFF_COPIES) $(HANDOFF_SDCS)

# -----------------------------------------------------------------------------
#  Timing sessions
# -----------------------------------------------------------------------------

# A session of the top at one corner in the sign-off's timer: script, mode,
# corner, typical view of the pod, settings, grade. The layout runs at two
# corners, so the typical libraries are named here, as for views-top.
handoff_session = { $(call timer_script,ribble_sce,flow/scripts/$(1).tcl) FLOW_VARIANT=$(TOP_VARIANT) CORNERS=$(3) SDC_MODE=$(2) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(abspath $(4))' $(5) \
	RUN_LOG_NAME_STEM=handoff_$(1)_$(6)_$(2)_$(3) > /dev/null \
	  || { tail -n 20 $(HANDOFF_LOGS)/handoff_$(1)_$(6)_$(2)_$(3).log; false; }; }

# -----------------------------------------------------------------------------
#  Targets
# -----------------------------------------------------------------------------

.PHONY: handoff handoff-copy handoff-sdc handoff-check handoff-check-files handoff-check-gds \
        handoff-check-gds-cells handoff-check-sdc handoff-manifest

# Views of both final layouts, the pod's first since the top's read them
# The layout variant of the top that is handed off
HANDOFF_VARIANT           ?= base

handoff:
	$(foreach target,views-pod-final views-top spare-map-pod spare-map-top handoff-copy handoff-sdc handoff-check handoff-manifest,\
	  $(MAKE) --no-print-directory $(target) THREADS=$(HANDOFF_THREADS) TOP_VARIANT=$(HANDOFF_VARIANT) &&) true

handoff-copy:
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_CHECKS)
	$(foreach file,$(HANDOFF_COPIES),cp $(HANDOFF_SOURCE_$(file)) $(HANDOFF_DIR)/$(file) &&) true

# The committed constraints of each mode on the final database, one session
# a corner, as the sign-off reads them. The slow session also writes the
# mode's SDC.
handoff-sdc:
	@mkdir -p $(HANDOFF_CHECKS)
	@printf '%-6s %-6s %-8s %10s %10s\n' grade mode corner setup hold > $(HANDOFF_CHECKS)/sdc_reference.txt
	$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call handoff_session,write_sdc,$(mode),$(corner),$(POD_VIEWS)/ribble_pod_typical.lib,\
	    SDC_GRADE=$(grade) CORE_PERIOD_PS=$(GRADE_PERIOD_$(grade)) \
	    CONSTRAINTS_SDC=$(abspath $(SDC_ribble_sce)) SLACK_FILE=$(abspath $(HANDOFF_CHECKS))/sdc_reference.txt \
	    SDC_OUT=$(abspath $(HANDOFF_DIR))/ribble_sce_$(grade)_$(mode)_$(corner).sdc,$(grade)) &&))) true
	@cat $(HANDOFF_CHECKS)/sdc_reference.txt

# Each check runs even when another fails
handoff-check:
	@failed=""; \
	for check in handoff-check-files handoff-check-gds handoff-check-gds-cells handoff-check-sdc; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

handoff-check-files:
	@missing=""; \
	for file in $(HANDOFF_FILES); do \
	  [ -s $(HANDOFF_DIR)/$$file ] || missing="$$missing $$file"; \
	done; \
	[ -z "$$missing" ] || { echo "missing or empty in $(HANDOFF_DIR):$$missing"; exit 1; }; \
	echo "$(words $(HANDOFF_FILES)) hand-off files present"

# The pods in the merged GDS against the pod's own GDS
define HANDOFF_GDS_CHECK
import sys
import klayout.db as db

merged_file, pod_file, pod_name, pod_count = sys.argv[1:5]
merged = db.Layout()
merged.read(merged_file)
pod = db.Layout()
pod.read(pod_file)

top = merged.top_cell()
cell = merged.cell(pod_name)
reference = pod.cell(pod_name)
if cell is None or reference is None:
    sys.exit(f"{pod_name} is missing from {merged_file if cell is None else pod_file}")

def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

placed = sum(1 for instance in top.each_inst() if instance.cell.name == pod_name)
rows = [
    (f"instances in {top.name}", placed, int(pod_count)),
    ("shapes of its own", own_shapes(merged, cell), own_shapes(pod, reference)),
    ("child instances", cell.child_instances(), reference.child_instances()),
    ("bounding box", str(cell.bbox()), str(reference.bbox())),
]
failed = cell.is_empty() or own_shapes(merged, cell) == 0
print(f"{pod_name} in {merged_file} against {pod_file}")
print(f"{'item':<24} {'merged':>24} {'expected':>24}")
for item, found, expected in rows:
    failed = failed or found != expected
    print(f"{item:<24} {found!s:>24} {expected!s:>24}")
print("FAIL" if failed else "pass")
sys.exit(1 if failed else 0)
endef
export HANDOFF_GDS_CHECK

handoff-check-gds:
	@mkdir -p $(HANDOFF_CHECKS)
	@$(PYTHON_EXE) -c "$$HANDOFF_GDS_CHECK" $(HANDOFF_DIR)/ribble_sce.gds $(POD_RESULTS)/6_final.gds \
	  $(HANDOFF_POD_CELL) $(HANDOFF_POD_COUNT) > $(HANDOFF_CHECKS)/gds_cells.txt; \
	status=$$?; cat $(HANDOFF_CHECKS)/gds_cells.txt; exit $$status

# The standard cells of the hand-off GDS against the kit's GDS
handoff-check-gds-cells:
	@mkdir -p $(HANDOFF_CHECKS)
	@$(call gds_cell_check,$(HANDOFF_DIR)/ribble_sce.gds,$(HANDOFF_CHECKS)/gds_kit_cells.txt)

# Each written SDC in a fresh session on the hand-off netlist, extraction
# and pod views, at every corner, and free of Tcl that a timer would not read
handoff-check-sdc:
	@printf '%-6s %-6s %-8s %10s %10s %10s %10s %8s  %s\n' grade mode corner setup written hold written apart verdict \
	  > $(HANDOFF_CHECKS)/sdc_read_back.txt
	@status=0; \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call handoff_session,read_back_sdc,$(mode),$(corner),$(HANDOFF_DIR)/ribble_pod_func_typical.lib,\
	    SDC_GRADE=$(grade) CHECK_SDC=$(abspath $(HANDOFF_DIR))/ribble_sce_$(grade)_$(mode)_$(corner).sdc \
	    CHECK_NETLIST=$(abspath $(HANDOFF_DIR))/ribble_sce.v CHECK_SPEF=$(abspath $(HANDOFF_DIR))/ribble_sce.spef \
	    POD_LEF=$(abspath $(HANDOFF_DIR))/ribble_pod.lef POD_LIB=$(abspath $(HANDOFF_DIR))/ribble_pod_func_slow.lib \
	    POD_FAST_LIB=$(abspath $(HANDOFF_DIR))/ribble_pod_func_fast.lib \
	    REFERENCE_FILE=$(abspath $(HANDOFF_CHECKS))/sdc_reference.txt \
	    CHECK_FILE=$(abspath $(HANDOFF_CHECKS))/sdc_read_back.txt \
	    SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE),$(grade)) || status=1;))) \
	cat $(HANDOFF_CHECKS)/sdc_read_back.txt; \
	for sdc in $(HANDOFF_SDCS); do \
	  [ -s $(HANDOFF_DIR)/$$sdc ] && ! grep -nE 'source|\$$::env|\bif\b|foreach|proc ' $(HANDOFF_DIR)/$$sdc \
	    || { echo "$$sdc is missing or holds Tcl"; status=1; }; \
	done; \
	exit $$status

handoff-manifest:
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	@{ echo "# MANIFEST.txt : hand-off files of Ribble-SCE from make handoff"; \
	   printf '%-30s %-64s  %s\n' File SHA-256 "Written by"; \
	   $(foreach file,$(HANDOFF_FILES) $(HANDOFF_REPORTS),\
	     hash=$$(sha256sum $(HANDOFF_DIR)/$(file)) && \
	     printf '%-30s %-64s  %s\n' $(file) $${hash%% *} "$(HANDOFF_WRITER_$(file))" &&) true; \
	} > $(HANDOFF_DIR)/MANIFEST.new || { rm -f $(HANDOFF_DIR)/MANIFEST.new; exit 1; }
	@mv $(HANDOFF_DIR)/MANIFEST.new $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt
