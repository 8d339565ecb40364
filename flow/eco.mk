# =============================================================================
#  eco.mk : release 2.2, metal-only ECO on release 2.1's top
# =============================================================================

# Release 2.2 only. This stage is outside the build and CI, since release 2.3
# lays the top out from its RTL; it runs at commit 44cca61, with the eco/
# patches and the ECO configurations in signoff/.

# Release 2.1's RTL and testbench stay as they are. Every change of release
# 2.2 to the RTL, the testbench, the reference model and the tests is a patch
# in eco/, applied here to a copy of those folders.

ECO_DIR                   := $(BUILD)/eco
ECO_SRC                   := $(ECO_DIR)/src
ECO_PATCHES               := $(sort $(wildcard eco/*.patch))
ECO_COPIED                := rtl tb model tests design.json designs

ECO_RTL_ribble_sce        := $(addprefix $(ECO_SRC)/,$(RTL_ribble_sce))

.PHONY: eco-src

# The copy is made again only when a source or a patch changes in content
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

# The same script and settings as release 2.1's top. The netlist is files.synth
# of the ECO's sign-off; the layout never reads it.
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
#  Simulation of the patched sources
# -----------------------------------------------------------------------------

.PHONY: model-tests-eco latency-eco xcheck-eco

# The testbench's file list with the patched copies in place of the sources
ECO_SIM_FILES             := $(ECO_DIR)/files.f

$(ECO_SIM_FILES): $(ECO_SRC)/applied
	sed -E 's,^(rtl|tb)/,$(ECO_SRC)/\1/,' $(ECO_SRC)/tb/files.f > $@

model-tests-eco: $(ECO_SRC)/applied
	python3 -m pytest -q $(ECO_SRC)/tests/test_model.py

latency-eco: $(ECO_SIM_FILES)
	$(MAKE) --no-print-directory latency SIM_FILES=$(ECO_SIM_FILES) \
	  LATENCY_FILES=$(ECO_SRC)/tests/latency_tb.sv SIM_DIR=$(ECO_DIR)/tb

xcheck-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(ECO_RTL_ribble_sce)" XCHECK_RUN=xcheck_eco

.PHONY: sim-eco

sim-eco: $(ECO_SIM_FILES)
	$(MAKE) --no-print-directory sim SIM_FILES=$(ECO_SIM_FILES) SIM_DIR=$(ECO_DIR)/tb

# -----------------------------------------------------------------------------
#  Paths into the joined read bits
# -----------------------------------------------------------------------------

# Worst setup (slow) and hold (fast) slack from each startpoint into the two
# read-data bits that the ECO joins, at the grade's period, of release 2.1's
# final top or of ECO_PATHS_VARIANT
ECO_PATHS_VARIANT         ?= base
ECO_PATHS_ENDS            := u_registers.access_rdata[4]*/D u_registers.access_rdata[0]*/D

.PHONY: eco-paths

eco-paths:
	@mkdir -p $(ECO_DIR)
	$(call layout_script,ribble_sce,scripts/eco_paths.tcl) FLOW_VARIANT=$(ECO_PATHS_VARIANT) \
	  ECO_PATHS_ENDS='$(ECO_PATHS_ENDS)' RUN_LOG_NAME_STEM=eco_paths_$(ECO_PATHS_VARIANT)_$(CORE_PERIOD_PS) \
	  ECO_PATHS_REPORT=$(abspath $(ECO_DIR))/paths_$(ECO_PATHS_VARIANT)_$(CORE_PERIOD_PS).txt

# -----------------------------------------------------------------------------
#  ECO stage on release 2.1's final top
# -----------------------------------------------------------------------------

# The stage starts from copies of release 2.1's final top of the same build
# and its spare map, and writes the layout variant eco of the top, which the
# flow's final report and GDS merge then finish.
ECO_START                 := $(ECO_DIR)/start
ECO_ROUND                 ?= $(ECO_DIR)/round
ECO_VARIANT               ?= eco
ECO_RESULTS               ?= $(TOP_WORK)/results/asap7/ribble_sce/$(ECO_VARIANT)
ECO_OBJECTS               := $(TOP_WORK)/objects/asap7/ribble_sce/$(ECO_VARIANT)
ECO_USED_SPARES           := $(ECO_ROUND)/used_spares.txt

# A MARKED net takes a spare buffer each ECO_BUFFER_REACH um on its way to
# the register file, which keeps its slew within the Liberty limit at SS.
ECO_BUFFER_REACH          ?= 120
ECO_TOP_LAYER             ?= M4

# A new gate reads a net with less setup slack than this only where no
# other net carries its signal.
ECO_NET_SLACK             ?= 40

ECO_LEFS                  := $(KIT_LEF) $(KIT_DIR)/lef/fakeram_256x64.lef $(POD_VIEWS)/ribble_pod.lef
ECO_WIRING_LEFS           := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS)

.PHONY: eco-start eco-nets eco-round eco-route eco-finish eco

eco-start:
	@mkdir -p $(ECO_START)
	$(MAKE) --no-print-directory spare-map-top TOP_VARIANT=base
	cp $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 1_2_yosys.sdc,$(TOP_BASE)/$(file)) $(ECO_START)/
	cp $(TOP_WORK)/reports/$(PLATFORM)/ribble_sce/base/spare_map_6_final.csv $(ECO_START)/spare_map.csv
	cd $(ECO_START) && sha256sum 6_final.def > start_def.sha256

# Nets proved to carry the functions of eco/nets.txt
eco-nets:
	@mkdir -p $(ECO_ROUND)
	python3 scripts/eco_nets.py --netlist $(ECO_START)/6_final.v --def $(ECO_START)/6_final.def \
	  --lef $(ECO_LEFS) --liberty $(SYNTH_LIBS) --signals eco/nets.txt \
	  --output $(ECO_ROUND)/nets.json --tcl $(ECO_ROUND)/nets.tcl

eco-round: eco-nets
	@mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_ROUND)/placed.def $(ECO_ROUND)/routed.def
	cp $(ECO_START)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(call layout_make,ribble_sce) FLOW_VARIANT=$(ECO_VARIANT) run \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_spares.tcl) RUN_LOG_NAME_STEM=eco_round \
	  ECO_START_DB=$(abspath $(ECO_START))/6_final.odb ECO_SPEF=$(abspath $(ECO_START))/6_final.spef \
	  ECO_MAP=$(abspath $(ECO_START))/spare_map.csv ECO_NETS=$(abspath $(ECO_ROUND))/nets.tcl \
	  ECO_REPORTS=$(abspath $(ECO_ROUND)) ECO_BUFFER_REACH=$(ECO_BUFFER_REACH) ECO_NET_SLACK=$(ECO_NET_SLACK)

# Detailed route with every other net held, then the held wiring put back
eco-route:
	python3 scripts/eco_hold_nets.py hold --hold-routed --placed $(ECO_ROUND)/placed.def \
	  --lef $(ECO_WIRING_LEFS) --taps $(ECO_ROUND)/tapped_nets.txt --start $(ECO_START)/6_final.def \
	  --output $(ECO_ROUND)/held.def --held $(ECO_ROUND)/held_nets.txt \
	  --guides $(ECO_ROUND)/route.guide --guides-out $(ECO_ROUND)/held.guide
	$(call layout_make,ribble_sce) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=eco_route ECO_REPORTS=$(abspath $(ECO_ROUND)) ECO_TOP_LAYER=$(ECO_TOP_LAYER)
	python3 scripts/eco_hold_nets.py splice --placed $(ECO_ROUND)/placed.def --lef $(ECO_WIRING_LEFS) \
	  --routed $(ECO_ROUND)/routed.def --held $(ECO_ROUND)/held_nets.txt --taps $(ECO_ROUND)/tapped_nets.txt \
	  --start $(ECO_START)/6_final.def \
	  --output $(ECO_ROUND)/spliced.def
	$(MAKE) --no-print-directory eco-database

.PHONY: eco-database

eco-database:
	$(call layout_make,ribble_sce) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/scripts/eco_database.tcl) \
	  RUN_LOG_NAME_STEM=eco_database ECO_REPORTS=$(abspath $(ECO_ROUND))
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

eco-finish: $(POD_MERGE_GDS)
	cp $(POD_MERGE_GDS) $(ECO_OBJECTS)/
	$(call layout_make,ribble_sce) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(call layout_make,ribble_sce) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

eco: eco-start
	$(MAKE) --no-print-directory eco-round
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-finish

# -----------------------------------------------------------------------------
#  Mask comparison with release 2.1
# -----------------------------------------------------------------------------

# Release 2.2 may change M1 to M4 and the vias between them alone. Every
# other layer, every placement in the top and every cell below it must match
# release 2.1's merged top.
MASKS_BEFORE              ?= $(TOP_BASE)/6_final.gds
MASKS_AFTER               ?= $(ECO_RESULTS)/6_final.gds
MASKS_ALLOWED             ?= M1 M2 M3 M4 V1 V2 V3
MASKS_REPORT              ?= $(ECO_DIR)/mask_check.txt
MASKS_JOBS                ?= 4

.PHONY: check-masks

check-masks:
	@mkdir -p $(dir $(MASKS_REPORT))
	$(PYTHON_EXE) scripts/check_masks.py --before $(MASKS_BEFORE) --after $(MASKS_AFTER) \
	  --top ribble_sce --allowed $(MASKS_ALLOWED) --kit $(KIT_DIR) --jobs $(MASKS_JOBS) \
	  --report $(MASKS_REPORT)

# -----------------------------------------------------------------------------
#  Release 2.1 as rebuilt
# -----------------------------------------------------------------------------

# The rebuilt routed DEFs of release 2.1 equal those of its clean run C9,
# whose SHA-256 stand in runs/release_2_1_defs.sha256.
.PHONY: check-release-2-1

check-release-2-1:
	cd $(BUILD) && sha256sum --check $(CURDIR)/runs/release_2_1_defs.sha256

# -----------------------------------------------------------------------------
#  Sign-off and checks of release 2.2
# -----------------------------------------------------------------------------

.PHONY: signoff-run-eco signoff-run-eco-1250 check-spares-eco prove-eco scan-shift-eco xcheck-netlist-eco \
        flat-timing-eco flat-lane-skew-eco flat-clocks-eco path-groups-eco check-abutted-ports-eco \
        check-pin-order-eco check-gds-cells-eco check-top-floorplan-eco

signoff-run-eco: $(ECO_SRC)/applied $(ECO_NETLIST)
	signoff run signoff/ribble_sce_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ribble_sce_eco

signoff-run-eco-1250: $(ECO_SRC)/applied $(ECO_NETLIST)
	signoff run signoff/ribble_sce_1250_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ribble_sce_1250_eco

# Every unused spare holds release 2.1's rules on the ECO'd top, and the
# used ones stand in the stage's list.
check-spares-eco:
	$(MAKE) --no-print-directory check-spares-top TOP_VARIANT=$(ECO_VARIANT) SPARE_USED=$(abspath $(ECO_USED_SPARES))

# The ECO'd netlist proved equal to the patched RTL, with the synthesis
# stages of the patched RTL as hints. The four spare flops that hold MARKED
# keep their spare names in the layout; in a copy of the netlist for the
# proof they take the names of the MARKED registers of that synthesis
# (scripts/eco_prove_names.py), without which no register pairs at all and
# the proof ends undecided (runs/release_2_2_eco.rst, section 5).
ECO_PROVE_NETLIST         := $(ECO_DIR)/prove/ribble_sce.v
ECO_PROVE_FLOPS           := 4

prove-eco: $(ECO_SRC)/applied $(ECO_NETLIST)
	@mkdir -p $(dir $(ECO_PROVE_NETLIST))
	python3 scripts/eco_prove_names.py --netlist $(ECO_RESULTS)/6_final.v --used $(ECO_USED_SPARES) \
	  --synth $(ECO_NETLIST) --expect $(ECO_PROVE_FLOPS) --output $(ECO_PROVE_NETLIST)
	$(MAKE) --no-print-directory prove-top PROVE_NETLIST=$(ECO_PROVE_NETLIST) \
	  PROVE_RTL="$(ECO_RTL_ribble_sce)" PROVE_STAGES=$(ECO_SYNTH)/stages PROVE_NAME=ribble_sce_eco

# The flat checks of the top, read on release 2.2's layout in a folder of
# their own
ECO_FLAT_DIR              := $(BUILD)/flat_eco
eco_flat                   = $(MAKE) --no-print-directory $(1) TOP_VARIANT=$(ECO_VARIANT) FLAT_DIR=$(ECO_FLAT_DIR)

flat-timing-eco:
	$(call eco_flat,flat-timing)

flat-lane-skew-eco:
	$(call eco_flat,flat-lane-skew)

flat-clocks-eco:
	$(call eco_flat,flat-clocks)

path-groups-eco:
	$(call eco_flat,path-groups)

check-abutted-ports-eco:
	$(call eco_flat,check-abutted-ports)

check-pin-order-eco:
	$(call eco_flat,check-pin-order)

check-gds-cells-eco:
	$(call eco_flat,check-gds-cells)

check-top-floorplan-eco:
	$(call eco_flat,check-top-floorplan)

scan-shift-eco:
	$(call eco_flat,scan-shift-top)

# Insertion, skew and SRAM lead of the core tree on release 2.2's top (not a
# step of make signoff; the tree is frozen, and only wiring beside it changed)
.PHONY: clocks-top-eco
clocks-top-eco:
	$(MAKE) --no-print-directory clocks-top TOP_VARIANT=$(ECO_VARIANT)

# Power of release 2.2's top over the workload's idle window at both grades,
# as make power-idle reads release 2.1's (not a step of make signoff)
.PHONY: power-idle-eco
power-idle-eco: $(ECO_SRC)/applied
	@for config in ribble_sce_eco ribble_sce_1250_eco; do \
	  signoff run signoff/$$config.toml --only power -j $(SIGNOFF_JOBS) -D window=idle \
	    --out $(IDLE_POWER_DIR)/$${config}_idle || exit 1; \
	  python3 scripts/power_groups.py --run $(IDLE_POWER_DIR)/$${config}_idle \
	    --report $(IDLE_POWER_DIR)/$${config}_idle_groups.txt || exit 1; \
	done

# The ECO'd top netlist reads REVISION 1.
xcheck-netlist-eco:
	$(call eco_flat,xcheck-netlist-top) XNET_TOP_REVISION=1 XNET_TOP_RUN=xcheck_netlist_eco

# -----------------------------------------------------------------------------
#  Hand-off of release 2.2
# -----------------------------------------------------------------------------

# The hand-off of the ECO'd top adds the list of changed masks and the lane
# skew of release 2.2, and its spare map marks the used spares. Its LEF must
# equal release 2.1's, since the outline, pins and base layers are frozen. A
# database read from DEF lists the supply pins in another order, so the pins
# are compared by name.
ifeq ($(HANDOFF_VARIANT),eco)
$(eval $(call handoff_copy,ribble_sce_masks.txt,$(MASKS_REPORT),make check-masks: scripts/check_masks.py))
$(eval $(call handoff_copy,ribble_sce_lane_skew.txt,$(ECO_FLAT_DIR)/lane_skew.txt,make flat-lane-skew-eco: scripts/flat_lane_skew.tcl))
HANDOFF_FILES             += ribble_sce_masks.txt ribble_sce_lane_skew.txt
endif

ECO_HANDOFF_DIR           := $(BUILD)/handoff_eco

.PHONY: handoff-eco

handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$(ECO_VARIANT) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  SPARE_USED=$(abspath $(ECO_USED_SPARES))
	python3 scripts/lef_equal.py $(ECO_HANDOFF_DIR)/ribble_sce.lef $(BUILD)/ribble_sce/views/ribble_sce.lef \
	  | tee $(ECO_HANDOFF_DIR)/checks/lef_equal.txt

# Release 2.2's top with its spare groups, the used spares in white
.PHONY: image-spares-eco

image-spares-eco:
	python3 scripts/draw_spares.py --def $(ECO_RESULTS)/6_final.def \
	  $(foreach lef,$(SPARE_IMAGE_LEFS),--lef $(lef)) --used $(ECO_USED_SPARES) \
	  --out doc/images/ribble_sce_eco_spares.png
