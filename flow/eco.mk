# =============================================================================
#  eco.mk : release 1.2, the forced-trigger command as an ECO on release 1.1
# =============================================================================
#
# Release 1.1's RTL and testbench stay as they are. Every change of release
# 1.2 to the RTL, the testbench, the reference model and the tests is a patch
# in eco/, which is applied here to a copy of those folders.

ECO_DIR                   := $(BUILD)/eco
ECO_SRC                   := $(ECO_DIR)/src
ECO_PATCHES               := $(sort $(wildcard eco/*.patch))
ECO_COPIED                := rtl tb model tests design.json

# The RTL of the patched top, in the order of the release's own list
ECO_RTL_ribble_sce        := $(addprefix $(ECO_SRC)/,$(RTL_ribble_sce))

.PHONY: eco-src

# The copy is made again only when a source or a patch changes in content.
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@find $(ECO_COPIED) $(ECO_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	@find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/applied

# -----------------------------------------------------------------------------
#  Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The same script and settings as release 1.1's top. The netlist is files.synth
# of the ECO's sign-off and the source of the cones that the ECO copies.
ECO_SYNTH                 := $(ECO_DIR)/synth
ECO_NETLIST               := $(ECO_SYNTH)/ribble_sce.v

.PHONY: eco-synth

$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/applied FORCE
	@mkdir -p $(@D)
	@$(call synthesis_stamp,ribble_sce,$(ECO_RTL_ribble_sce)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha
	$(call synthesize_into,ribble_sce,$(ECO_SYNTH),$(ECO_RTL_ribble_sce))

eco-synth: $(ECO_NETLIST)

# -----------------------------------------------------------------------------
#  ECO round on the routed top
# -----------------------------------------------------------------------------

# The round starts from release 1.1's routed database and the extraction of
# its sign-off run at SS and FF, copied first, and writes the layout variant
# eco of the top, which the flow's final report and GDS merge then finish.
ECO_ROUND                 ?= $(ECO_DIR)/round
ECO_START                 := $(ECO_DIR)/start
ECO_VARIANT               ?= eco
ECO_SCRIPT                ?= flow/scripts/eco_round.tcl
ECO_RESULTS               := $(TOP_WORK)/results/asap7/ribble_sce/$(ECO_VARIANT)
ECO_OBJECTS               := $(TOP_WORK)/objects/asap7/ribble_sce/$(ECO_VARIANT)
ECO_PARASITICS            ?= $(BUILD)/signoff/ribble_sce/parasitics

# Hold is repaired only where a path misses, so that the start's ends that
# meet hold with less than the flow's margin keep their wiring.
ECO_HOLD_MARGIN           := 0

# The registers whose next state the forced trigger changes
ECO_REGISTERS             := g_acquisition\[[0-3]\]\.u_acquisition\.pending.*

ECO_LEFS                  := $(KIT_LEF) $(KIT_DIR)/lef/fakeram_256x64.lef $(POD_VIEWS)/ribble_pod.lef
ECO_WIRING_LEFS           := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS)

.PHONY: eco-start eco-edits eco-round eco-finish eco

eco-start:
	@mkdir -p $(ECO_START)
	cp $(TOP_BASE)/6_final.odb $(TOP_BASE)/6_final.def $(TOP_BASE)/6_final.v $(ECO_START)/
	cp $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef $(ECO_START)/

eco-edits: $(ECO_NETLIST)
	@mkdir -p $(ECO_ROUND)
	python3 scripts/eco_cones.py --new $(ECO_NETLIST) --old $(ECO_START)/6_final.v \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) $(foreach lib,$(SYNTH_LIBS),--liberty $(lib)) \
	  --register '$(ECO_REGISTERS)' \
	  --tcl $(ECO_ROUND)/edits.tcl --summary $(ECO_ROUND)/edits.json

eco-round: eco-edits
	@mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_ROUND)/placed.def $(ECO_ROUND)/routed.def
	cp $(TOP_BASE)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(call layout_make,ribble_sce) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) \
	  RUN_LOG_NAME_STEM=eco_round ECO_START_DB=$(abspath $(ECO_START))/6_final.odb \
	  ECO_SPEF_SLOW=$(abspath $(ECO_START))/SS.spef ECO_SPEF_FAST=$(abspath $(ECO_START))/FF.spef \
	  ECO_EDITS=$(abspath $(ECO_ROUND))/edits.tcl ECO_REPORTS=$(abspath $(ECO_ROUND)) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	python3 scripts/eco_hold_nets.py hold --placed $(ECO_ROUND)/placed.def --lef $(ECO_WIRING_LEFS) \
	  --output $(ECO_ROUND)/held.def --held $(ECO_ROUND)/held_nets.txt \
	  --guides $(ECO_ROUND)/route.guide --guides-out $(ECO_ROUND)/held.guide
	$(call layout_make,ribble_sce) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=eco_route ECO_REPORTS=$(abspath $(ECO_ROUND))
	python3 scripts/eco_hold_nets.py splice --placed $(ECO_ROUND)/placed.def --lef $(ECO_WIRING_LEFS) \
	  --routed $(ECO_ROUND)/routed.def --held $(ECO_ROUND)/held_nets.txt --output $(ECO_ROUND)/spliced.def
	$(call layout_make,ribble_sce) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/scripts/eco_fill.tcl) \
	  RUN_LOG_NAME_STEM=eco_fill ECO_REPORTS=$(abspath $(ECO_ROUND))
	cp $(TOP_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

eco-finish: $(POD_MERGE_GDS)
	cp $(POD_MERGE_GDS) $(ECO_OBJECTS)/
	$(call layout_make,ribble_sce) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(call layout_make,ribble_sce) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

eco: eco-start
	$(MAKE) --no-print-directory eco-round
	$(MAKE) --no-print-directory eco-finish

# -----------------------------------------------------------------------------
#  Checks of the ECO'd top
# -----------------------------------------------------------------------------

.PHONY: check-clock-wiring signoff-run-eco xcheck-eco latency-eco power-eco

# Every clock net keeps the wiring of the start DEF
check-clock-wiring:
	python3 scripts/check_clock_wiring.py --start $(ECO_START)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --lef $(ECO_WIRING_LEFS) --report $(ECO_ROUND)/clock_wiring.txt

signoff-run-eco: $(ECO_SRC)/applied $(ECO_NETLIST)
	signoff run signoff/ribble_sce_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ribble_sce_eco

# The testbench's file list with the patched copies in place of the sources
ECO_SIM_FILES             := $(ECO_DIR)/files.f

$(ECO_SIM_FILES): $(ECO_SRC)/applied
	sed -E 's,^(rtl|tb)/,$(ECO_SRC)/\1/,' $(ECO_SRC)/tb/files.f > $@

xcheck-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(ECO_RTL_ribble_sce)" XCHECK_RUN=xcheck_eco

latency-eco: $(ECO_SIM_FILES)
	$(MAKE) --no-print-directory latency SIM_FILES=$(ECO_SIM_FILES) \
	  LATENCY_FILES=$(ECO_SRC)/tests/latency_tb.sv SIM_DIR=$(ECO_DIR)/tb

# Power of the ECO'd top against release 1.1's top over the capture window,
# from both sign-off runs, and over the idle window, from runs of the power
# check alone
ECO_POWER_REPORT          := $(ECO_DIR)/power_compare.txt

power-eco:
	signoff run signoff/ribble_sce.toml --only power -j $(SIGNOFF_JOBS) -D window=idle \
	  -D pod_views=$(POD_VIEWS) --out $(IDLE_POWER_DIR)/ribble_sce_idle
	signoff run signoff/ribble_sce_eco.toml --only power -j $(SIGNOFF_JOBS) -D window=idle \
	  -D pod_views=$(POD_VIEWS) --out $(IDLE_POWER_DIR)/ribble_sce_eco_idle
	python3 scripts/compare_power.py --report $(ECO_POWER_REPORT) \
	  --pair capture $(BUILD)/signoff/ribble_sce $(BUILD)/signoff/ribble_sce_eco \
	  --pair idle $(IDLE_POWER_DIR)/ribble_sce_idle $(IDLE_POWER_DIR)/ribble_sce_eco_idle

# The ECO'd netlist proved equal to the patched RTL, with the patched RTL's
# synthesis stages as hints
.PHONY: prove-eco

prove-eco: $(ECO_SRC)/applied $(ECO_NETLIST)
	$(MAKE) --no-print-directory prove-top PROVE_NETLIST=$(ECO_RESULTS)/6_final.v \
	  PROVE_RTL="$(ECO_RTL_ribble_sce)" PROVE_STAGES=$(ECO_SYNTH)/stages PROVE_NAME=ribble_sce_eco
