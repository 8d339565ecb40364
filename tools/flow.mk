# =============================================================================
#  flow.mk : gatesyn, laypnr and eqcheck rules of the build
# =============================================================================

GATESYN     := gatesyn
LAYPNR      := $(shell command -v laypnr)
EQCHECK     := eqcheck
OPENROAD    := $(shell command -v openroad)

LIB_DIR     := $(KIT_DIR)/lib/NLDM

export TMPDIR := /tmp

# -----------------------------------------------------------------------------
#  Synthesis settings
# -----------------------------------------------------------------------------

# Slow corner, LVT first so that it gives the units and the base flavour.
SYNTH_LIBS := $(foreach vt,LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Flops are limited to those with a scan twin (DFFHQNx1 and DFFLQNx1), and
# clock gates come only from the RTL, whose test enable is wired to scan_en.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* \
                  DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3* DFFHQx4* DFFLQx4*

SYNTH_KEEP_MODULES := ribble_clock_mux

# -----------------------------------------------------------------------------
#  Synthesis rules
# -----------------------------------------------------------------------------

synth_dir = $(BUILD)/synth/$(1)
netlist   = $(BUILD)/synth/$(1)/$(1).v

# The stamp is rewritten only when an input changes in content, so a touched
# but unchanged file never starts a new run.
define synthesis_rules
$(call synth_dir,$(1))/inputs.sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl; \
	   echo "$(SYNTH_PARAMS_$(1)) $(SYNTH_BLACKBOXES_$(1)) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_KEEP_MODULES)"; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(call netlist,$(1)): $(call synth_dir,$(1))/inputs.sha
	SYNTH_DESIGN=$(1) \
	SYNTH_OUT=$(call synth_dir,$(1)) \
	SYNTH_RTL="$(RTL_$(1))" \
	SYNTH_SDC=$(SDC_$(1)) \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	SYNTH_PARAMS="$(SYNTH_PARAMS_$(1))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(call synth_dir,$(1))/synth.log 2>&1 \
	  || { tail -n 30 $(call synth_dir,$(1))/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(call synth_dir,$(1))/synth.log || true
endef

$(foreach design,$(DESIGNS),$(eval $(call synthesis_rules,$(design))))

# The same synthesis of a design from another list of sources into another
# folder: design, folder, sources. The folder's inputs.sha is its stamp.
synthesize_into = SYNTH_DESIGN=$(1) \
	SYNTH_OUT=$(2) \
	SYNTH_RTL="$(3)" \
	SYNTH_SDC=$(SDC_$(1)) \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	SYNTH_PARAMS="$(SYNTH_PARAMS_$(1))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }

synthesis_stamp = { sha256sum $(2) $(SDC_$(1)) tools/synth.tcl; \
	  echo "CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(SYNTH_PARAMS_$(1)) $(SYNTH_BLACKBOXES_$(1)) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_KEEP_MODULES)"; }

# -----------------------------------------------------------------------------
#  Layout rules
# -----------------------------------------------------------------------------

layout_work    = $(abspath $(BUILD)/$(1))
layout_results = $(call layout_work,$(1))/results/$(PLATFORM)/$(1)/base
layout_reports = $(call layout_work,$(1))/reports/$(PLATFORM)/$(1)/base

# Tree options that laypnr has beyond the stock command. Without a skew
# limit its tree builder spends skew on timing.
TREE_OPTIONS_ribble_pod := -max_skew 40
TREE_OPTIONS_ribble_sce := -max_skew 30

# Hold repair options that laypnr has beyond the stock command. Without
# -hold_missed_only it pads ends that already meet the hold margin, which
# at the top's global route added 4,681 cells for 3 failing ends.
HOLD_REPAIR_OPTIONS := -hold_missed_only

# The netlist comes from synthesis above, so the flow's own synthesis step
# is marked as done and only the staged netlist and SDC drive the stages.
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call layout_work,$(1)) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	SDC_FILE=$(abspath $(SDC_$(1))) \
	SYNTH_NETLIST_FILES=$(abspath $(call netlist,$(1))) \
	TREE_OPTIONS="$(TREE_OPTIONS_$(1))" \
	HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" \
	PRE_FILLCELL_TCL=$(CURDIR)/tools/routed_hold.tcl \
	-o $(call layout_results,$(1))/1_1_yosys_canonicalize.rtlil

# A change to config.mk, to a stage's scripts or to its settings here
# removes that stage's first database, so the stage and all after it run
# again. Arguments: design, stamp name, scripts, first database, settings.
stage_check = { sha256sum flow/$(1)/config.mk $(3); echo "$(5)"; } > $(call layout_work,$(1))/$(2).sha.new; \
	cmp -s $(call layout_work,$(1))/$(2).sha.new $(call layout_work,$(1))/$(2).sha \
	  && rm $(call layout_work,$(1))/$(2).sha.new \
	  || { mv $(call layout_work,$(1))/$(2).sha.new $(call layout_work,$(1))/$(2).sha; \
	       rm -f $(call layout_results,$(1))/$(4); }

define layout_rules
$(call layout_work,$(1))/staged: $(call netlist,$(1)) $(SDC_$(1)) FORCE
	@mkdir -p $(call layout_results,$(1))
	@cmp -s $(call netlist,$(1)) $(call layout_results,$(1))/1_2_yosys.v \
	  || cp $(call netlist,$(1)) $(call layout_results,$(1))/1_2_yosys.v
	@cmp -s $(SDC_$(1)) $(call layout_results,$(1))/1_2_yosys.sdc \
	  || cp $(SDC_$(1)) $(call layout_results,$(1))/1_2_yosys.sdc
	@$(call stage_check,$(1),floorplan,$(FLOORPLAN_SCRIPTS_$(1)),2_1_floorplan.odb)
	@$(call stage_check,$(1),place,$(PLACE_SCRIPTS_$(1)),3_1_place_gp_skip_io.odb)
	@$(call stage_check,$(1),cts,$(CTS_SCRIPTS_$(1)),4_1_cts.odb,$(TREE_OPTIONS_$(1)) $(HOLD_REPAIR_OPTIONS))
	@$(call stage_check,$(1),route,$(ROUTE_SCRIPTS_$(1)) tools/routed_hold.tcl,5_1_grt.odb,$(HOLD_REPAIR_OPTIONS))
	@$(call stage_check,$(1),finish,$(FINISH_SCRIPTS_$(1)),6_1_fill.odb)
	@touch $$@
endef

$(foreach design,$(DESIGNS),$(eval $(call layout_rules,$(design))))

# Runs a stage target of the flow, such as floorplan or place.
layout_stage = $(call layout_make,$(1)) $(2)

# Runs a script of ours in the flow's environment on a saved stage.
layout_script = $(call layout_make,$(1)) run RUN_SCRIPT=$(abspath $(2)) \
	RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# Draws a DEF with the open OpenROAD, which reads no database of the router.
layout_image = $(call layout_make,$(1)) OPENROAD_EXE=$(OPENROAD) \
	run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=image \
	IMAGE_DEF=$(abspath $(3)) IMAGE_FILE=$(abspath $(4))

# -----------------------------------------------------------------------------
#  Equivalence
# -----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the resolved folder with its inputs in in/ below it.
PROVE_ROOT := $(shell mkdir -p $(BUILD)/eqcheck && cd $(BUILD)/eqcheck && pwd -P)
prove_dir   = $(PROVE_ROOT)/$(1)

comma := ,
EQCHECK_LIBS := $(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS)))

# The reference lacks the scan outputs, which the RTL ties to 0, so a copy of
# the netlist loses them too: declaration, assigns and the port list entry.
drop_port = s/^\s*output\s*(\[[^\]]*\]\s*)?$(1)\s*;\n//mg; \
	s/^\s*assign\s+$(1)\b[^;]*;\n//mg; \
	s/,(\s*)$(1)(\s*)\)/$$$$1$$$$2)/; s/\b$(1)\s*,\s*(?=[^;]*\);)//;

define prove_rules
.PHONY: prove-$(1)
prove-$(1): $(call netlist,$(1))
	@rm -rf $(call prove_dir,$(1)) && mkdir -p $(call prove_dir,$(1))/in
	$(GATESYN) ref --top $(1) $(foreach p,$(SYNTH_PARAMS_$(1)),-G $(p)) \
	  $(foreach port,$(SCAN_OUTPUTS_$(1)),--remove-port $(port)) \
	  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --findings $(call prove_dir,$(1))/in/ref.found \
	  -o $(call prove_dir,$(1))/in/ref.v $(RTL_$(1)) > $(call prove_dir,$(1))/ref.log 2>&1
	perl -0pe '$(foreach port,$(SCAN_OUTPUTS_$(1)),$(call drop_port,$(port)))' \
	  $(call layout_results,$(1))/$(PROVE_STAGE_$(1)).v > $(call prove_dir,$(1))/in/net.v
	cp -r $(call synth_dir,$(1))/stages $(call prove_dir,$(1))/in/stages
	sed -e "s|@LIBS@|$(EQCHECK_LIBS)|" tools/eqcheck/$(1).yaml > $(call prove_dir,$(1))/job.yaml
	cd $(call prove_dir,$(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -n 1 eqcheck.log; exit $$$$status
endef

$(foreach design,$(PROVE_DESIGNS),$(eval $(call prove_rules,$(design))))

# ---- Routed top ----

# The routed top against its RTL, with the pods and SRAMs compared at their
# pins. Another netlist, RTL list, stages folder or job name can be given on
# the command line, such as an ECO's netlist and its patched RTL.
PROVE_NETLIST     ?= $(call layout_results,ribble_sce)/6_final.v
PROVE_RTL         ?= $(RTL_ribble_sce)
PROVE_STAGES      ?= $(wildcard $(call synth_dir,ribble_sce)/stages)
PROVE_OUT         ?= $(BUILD)/eqcheck
PROVE_NAME        ?= ribble_sce
PROVE_THREADS     ?= 4

PROVE_TOP_BOXES   := ribble_pod
PROVE_TOP_SCAN    := scan_out
PROVE_TOP_LIBS     = $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS_ribble_sce)

# Resolved only when the rule runs, since eqcheck refuses links.
prove_top_dir      = $(shell mkdir -p $(PROVE_OUT) && cd $(PROVE_OUT) && pwd -P)/$(PROVE_NAME)

# Cells of the chains drive the scan outputs of the netlist, so these leave
# the port list and stay behind as wires that nothing reads.
prove_top_ports   := $(subst $(eval) ,|,$(strip $(PROVE_TOP_SCAN)))
prove_top_cut     := s{^(module\s+\w+\s*\()([^;]*)(\);)}{$$1 . join(",", grep { !/^\s*(?:$(prove_top_ports))\s*$$/ } split(/,/, $$2)) . $$3}me; \
	$(foreach port,$(PROVE_TOP_SCAN),s/^([ \t]*)output\b(?=[^;\n]*\b$(port)[ \t]*;)/$$1wire/m;)

.PHONY: prove-top
prove-top: $(PROVE_NETLIST)
	$(if $(strip $(PROVE_NAME)),,$(error PROVE_NAME is empty))
	@rm -rf $(prove_top_dir) && mkdir -p $(prove_top_dir)/in
	$(GATESYN) ref --top ribble_sce $(foreach p,$(SYNTH_PARAMS_ribble_sce),-G $(p)) \
	  $(foreach box,$(PROVE_TOP_BOXES),--blackbox $(box)) \
	  $(foreach port,$(PROVE_TOP_SCAN),--remove-port $(port)) \
	  $(foreach lib,$(PROVE_TOP_LIBS),--lib $(lib)) --threads $(PROVE_THREADS) \
	  --findings $(prove_top_dir)/in/ref.found -o $(prove_top_dir)/in/ref.v $(PROVE_RTL) \
	  > $(prove_top_dir)/ref.log 2>&1 || { tail -n 20 $(prove_top_dir)/ref.log; exit 1; }
	perl -0pe '$(prove_top_cut)' $(PROVE_NETLIST) > $(prove_top_dir)/in/net.v
	$(if $(PROVE_STAGES),cp -r $(PROVE_STAGES) $(prove_top_dir)/in/stages)
	sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(strip $(PROVE_TOP_LIBS)))|" \
	  -e "s|@THREADS@|$(PROVE_THREADS)|" $(if $(PROVE_STAGES),,-e "/^hints:/d") \
	  tools/eqcheck/ribble_sce.yaml > $(prove_top_dir)/job.yaml
	cd $(prove_top_dir) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 1 eqcheck.log; exit $$status

# ---- End of routed top ----

# -----------------------------------------------------------------------------
#  Lint
# -----------------------------------------------------------------------------

# The linter reads no Liberty, so the kit cells that the RTL instantiates are
# declared to it as empty modules.
LINT_CELLS := $(BUILD)/lint/cells.v

$(LINT_CELLS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' 'endmodule' \
	  'module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in,' \
	  '  input [63:0] wd_in, output [63:0] rd_out);' 'endmodule' > $@

lint_rtl = $(GATESYN) lint --rules chip --ours $(LINT_CELLS) --empty-blackboxes --top $(1) \
	$(foreach p,$(SYNTH_PARAMS_$(1)),-G $(p)) $(RTL_$(1))

.PHONY: FORCE
FORCE:
