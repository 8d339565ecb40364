# =============================================================================
#  signoff.mk : flat checks of the block and the whole sign-off
# =============================================================================

FLAT_DIR                  := $(BUILD)/flat
FLAT_THREADS              := 4
FLAT_CORNERS              := slow fast
FLAT_MODES                := func shift

# The two speed grades and their core periods in ps. The layout is built at
# the 1,250 MHz grade's; the flat timing is read at both.
GRADES                    := 1062 1250
GRADE_PERIOD_1062         := 941.2
GRADE_PERIOD_1250         := 800.0
POD_INSTANCES             := u_pod0 u_pod1 u_pod2 u_pod3
SIGNOFF_JOBS              ?= $(THREADS)

# Limits of the specification that the sign-off command does not judge
CORE_INSERTION_LIMIT      := 590
BLOCK_SKEW_LIMIT          := 100
POD_SKEW_LIMIT            := 80
FORWARDED_INSERTION_LIMIT := 350
LANE_SKEW_LIMIT           := 60
SLVT_SHARE_LIMIT          := 25
POD_CHANNEL_LIMIT         := 12

# Ceiling on the rows of every pair channel and of the whole core. The pair
# channels take about one hold cell for each SRAM input after the tree, and
# the write buses cross them, so some room is kept in every one.
UTILIZATION_LIMIT         := 70

# The north centre pins lie within this share of the die's width either
# side of its middle.
CENTRE_SHARE              := 10

# -----------------------------------------------------------------------------
#  Inputs
# -----------------------------------------------------------------------------

# The final layout of both levels, or the top at FLAT_STAGE. A stage before
# routing has no netlist or extraction of its own, so both are written from
# its database with estimated parasitics.
FLAT_STAGE                ?= 6_final
POD_NETLIST               ?= $(POD_VIEWS)/6_final.v
POD_SPEF                  ?= $(POD_VIEWS)/6_final.spef
POD_DEF                   ?= $(POD_VIEWS)/6_final.def

ifeq ($(FLAT_STAGE),6_final)
TOP_NETLIST               ?= $(TOP_RESULTS)/6_final.v
TOP_SPEF                  ?= $(TOP_RESULTS)/6_final.spef
TOP_DEF                   ?= $(TOP_RESULTS)/6_final.def
else
TOP_NETLIST               ?= $(FLAT_DIR)/ribble_sce_$(FLAT_STAGE).v
TOP_SPEF                  ?= $(FLAT_DIR)/ribble_sce_$(FLAT_STAGE).spef
TOP_DEF                   ?= $(TOP_RESULTS)/$(FLAT_STAGE).odb.def
endif

$(FLAT_DIR)/ribble_sce_%.v $(FLAT_DIR)/ribble_sce_%.spef: $(TOP_RESULTS)/%.odb
	@mkdir -p $(@D)
	$(call layout_script,ribble_sce,scripts/flat_estimate.tcl) CORNERS=slow NUM_CORES=$(FLAT_THREADS) \
	  FLAT_STAGE=$* FLAT_DIR=$(abspath $(FLAT_DIR)) > $(FLAT_DIR)/estimate_$*.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/estimate_$*.log; exit 1; }

# A script on both levels linked flat: script, settings, name of its log.
# Its report is removed first, so that a run that stops leaves none.
flat_run = rm -f $(4); \
	$(call layout_script,ribble_sce,$(1)) NUM_CORES=$(FLAT_THREADS) \
	  FLAT_DIR=$(abspath $(FLAT_DIR)) POD_INSTANCES="$(POD_INSTANCES)" \
	  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SPEF=$(abspath $(TOP_SPEF)) \
	  POD_NETLIST=$(abspath $(POD_NETLIST)) POD_SPEF=$(abspath $(POD_SPEF)) \
	  $(2) RUN_LOG_NAME_STEM=$(3) > $(FLAT_DIR)/$(3).log 2>&1 \
	  || { echo "$(3) failed, log $(FLAT_DIR)/$(3).log"; grep -E '^\[ERROR|^Error' $(FLAT_DIR)/$(3).log; false; }

# -----------------------------------------------------------------------------
#  Flat checks
# -----------------------------------------------------------------------------

.PHONY: flat-timing flat-lane-skew flat-clocks check-top-floorplan flat-checks

# Setup and hold of both levels together at each grade, one session for
# each grade, corner and mode. Fails on a negative slack.
flat-timing: $(TOP_NETLIST) $(TOP_SPEF)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	{ echo "Flat timing of $(notdir $(TOP_NETLIST)) in ps"; echo; } > $(FLAT_DIR)/timing.txt; \
	for grade in $(GRADES); do \
	  case $$grade in 1062) period=$(GRADE_PERIOD_1062) ;; 1250) period=$(GRADE_PERIOD_1250) ;; esac; \
	  for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	      report=$(FLAT_DIR)/timing_$${grade}_$${mode}_$$corner.txt; \
	      $(call flat_run,scripts/flat_timing.tcl,CORE_PERIOD_PS=$$period FLAT_GRADE=$$grade FLAT_MODE=$$mode \
	        FLAT_CORNER=$$corner FLAT_SDC=$(abspath $(SDC_ribble_sce)),flat_timing_$${grade}_$${mode}_$$corner,$$report) \
	        || status=1; \
	      [ -f $$report ] || { echo "$$report: missing"; status=1; continue; }; \
	      grep -q '^grade' $(FLAT_DIR)/timing.txt || sed -n 3p $$report >> $(FLAT_DIR)/timing.txt; \
	      sed -n 4p $$report >> $(FLAT_DIR)/timing.txt; \
	    done; \
	  done; \
	done; \
	cat $(FLAT_DIR)/timing.txt; \
	exit $$status

# Limits of a near end in ps, and the time allowed to each session in s
PATH_GROUP_SETUP_NEAR     := 40
PATH_GROUP_HOLD_NEAR      := 5
PATH_GROUP_TIMEOUT        := 1800

.PHONY: path-groups path-group-session

# Worst slack, failing and near ends of each path group of the flat block,
# one session for each grade, mode and corner. Fails on a pattern that
# matches nothing, a group without a timed path, a near end outside every
# group, and a session that stops, runs out of time or leaves its report
# without the closing line.
path-groups: $(TOP_NETLIST) $(TOP_SPEF)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for grade in $(GRADES); do \
	  for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	      report=$(FLAT_DIR)/path_groups_$${grade}_$${mode}_$$corner.txt; \
	      timeout $(PATH_GROUP_TIMEOUT) $(MAKE) --no-print-directory path-group-session \
	        PATH_GROUP_GRADE=$$grade PATH_GROUP_MODE=$$mode PATH_GROUP_CORNER=$$corner \
	        || { echo "path groups $$grade $$mode $$corner: exit status $$?"; status=1; }; \
	      tail -n 1 $$report 2>/dev/null | grep -q '^End of path groups' \
	        || { echo "$$report: missing or cut short"; status=1; continue; }; \
	      sed -n '1p;/^group/,/^$$/p' $$report; \
	    done; \
	  done; \
	done; \
	exit $$status

# One session of path-groups, for the grade, mode and corner it names
PATH_GROUP_STEM           = path_groups_$(PATH_GROUP_GRADE)_$(PATH_GROUP_MODE)_$(PATH_GROUP_CORNER)

path-group-session:
	@$(call flat_run,scripts/path_groups.tcl,CORE_PERIOD_PS=$(GRADE_PERIOD_$(PATH_GROUP_GRADE)) \
	  FLAT_GRADE=$(PATH_GROUP_GRADE) FLAT_MODE=$(PATH_GROUP_MODE) FLAT_CORNER=$(PATH_GROUP_CORNER) \
	  FLAT_SDC=$(abspath $(SDC_ribble_sce)) PATH_GROUP_SETUP_NEAR=$(PATH_GROUP_SETUP_NEAR) \
	  PATH_GROUP_HOLD_NEAR=$(PATH_GROUP_HOLD_NEAR),$(PATH_GROUP_STEM),$(FLAT_DIR)/$(PATH_GROUP_STEM).txt)

# Each corner's report is read back: every lane of every pod on both edges,
# each row with six figures and a verdict, and one summary line.
lane_report_check = awk ' \
	  /^lane +edge/ { table = 1; next } \
	  table && /^$$/ { table = 0; next } \
	  table { \
	    parsed = NF == 9 && $$1 ~ /^pod[0-3]_lane\[([0-9]|[12][0-9]|3[0-3])\]$$/ \
	      && $$2 ~ /^(rise|fall)$$/ && $$9 ~ /^(pass|FAIL)$$/; \
	    for (i = 3; i <= 8; i++) parsed = parsed && $$i ~ /^-?[0-9]+\.[0-9]$$/; \
	    if (!parsed) { print FILENAME ": unparsed row: " $$0; bad++ } \
	    else if (seen[$$1 " " $$2]++) { print FILENAME ": repeated row: " $$1 " " $$2; bad++ } \
	    else rows++; \
	    next } \
	  /^Lane skew [a-z]+: / { summary++ } \
	  END { if (rows != 272 || summary != 1) print FILENAME ": " rows + 0 " of 272 lane edges, " \
	          summary + 0 " summary lines"; exit bad || rows != 272 || summary != 1 }' $(1)

# Run and commit of the combined report, filled in by the rule
LANE_REPORT_RUN           ?=

# Data delay less clock latency of the 136 lanes from the top's pins, and
# the slack of their capture flops in mode func. One report for each corner
# and one for both.
flat-lane-skew: $(TOP_NETLIST) $(TOP_SPEF)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  report=$(FLAT_DIR)/lane_skew_$$corner.txt; \
	  $(call flat_run,scripts/flat_lane_skew.tcl,FLAT_CORNER=$$corner \
	    FLAT_SDC=$(abspath $(SDC_ribble_sce)) LANE_SKEW_LIMIT=$(LANE_SKEW_LIMIT),flat_lane_skew_$$corner,$$report) \
	    || status=1; \
	  $(call lane_report_check,$$report) || status=1; \
	  [ -f $$report ] && tail -n 1 $$report; \
	done; \
	{ echo "Lane skew and capture slack of the 136 lanes, corners $(FLAT_CORNERS)"; \
	  echo "Written by scripts/flat_lane_skew.tcl through make flat-lane-skew"; \
	  echo "Run:"; \
	  echo "Commit:"; \
	  for corner in $(FLAT_CORNERS); do echo; cat $(FLAT_DIR)/lane_skew_$$corner.txt; done; \
	} | sed -e 's|^Run:$$|Run:    $(LANE_REPORT_RUN)|' \
	        -e "s|^Commit:$$|Commit: $$(git rev-parse --short HEAD)|" > $(FLAT_DIR)/lane_skew.txt; \
	exit $$status

# Insertion and skew of the core and forwarded trees at each corner. The
# limits are those of SS, which FF meets with room to spare.
flat-clocks: $(TOP_NETLIST) $(TOP_SPEF)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  report=$(FLAT_DIR)/clock_trees_$$corner.txt; \
	  $(call flat_run,scripts/flat_clocks.tcl,FLAT_CORNER=$$corner \
	    CORE_INSERTION_LIMIT=$(CORE_INSERTION_LIMIT) BLOCK_SKEW_LIMIT=$(BLOCK_SKEW_LIMIT) \
	    POD_SKEW_LIMIT=$(POD_SKEW_LIMIT) FORWARDED_INSERTION_LIMIT=$(FORWARDED_INSERTION_LIMIT),flat_clocks_$$corner,$$report) \
	    || status=1; \
	  [ -f $$report ] && tail -n +3 $$report; \
	done; \
	exit $$status

check-top-floorplan:
	@mkdir -p $(FLAT_DIR)
	python3 scripts/check_top_floorplan.py --def $(TOP_DEF) --pod-def $(POD_DEF) \
	  --config flow/ribble_sce/config.mk --pod-config flow/ribble_pod/config.mk \
	  --limits signoff/ribble_sce.limits.toml --pod-limits signoff/ribble_pod.limits.toml \
	  $(foreach lef,$(KIT_LEF) $(KIT_DIR)/lef/fakeram_256x64.lef $(POD_VIEWS)/ribble_pod.lef,--lef $(lef)) \
	  --slvt-limit $(SLVT_SHARE_LIMIT) --channel-limit $(POD_CHANNEL_LIMIT) \
	  --utilization-limit $(UTILIZATION_LIMIT) --centre-share $(CENTRE_SHARE) \
	  --report $(FLAT_DIR)/floorplan_check_$(FLAT_STAGE).txt

# Top pins laid on the pods' lane pins, with buffers behind them in the pod.
# The sign-off command finds no wire to extract on these nets and no port
# buffer at the top, so this check stands in for those two items.
check-abutted-ports:
	python3 scripts/check_abutted_ports.py --top-def $(TOP_DEF) \
	  --pod-lef $(POD_VIEWS)/ribble_pod.lef --pod-netlist $(POD_NETLIST)

PIN_ORDER_DOC             ?= doc/integration.rst

.PHONY: check-pin-order

# The pod pin order table of the integration notes, section 8, against the
# pins of the routed pod
check-pin-order:
	@mkdir -p $(FLAT_DIR)
	python3 scripts/check_pin_order.py --doc $(PIN_ORDER_DOC) --def $(POD_DEF) \
	  --report $(FLAT_DIR)/pin_order.txt

# -----------------------------------------------------------------------------
#  GDS cells
# -----------------------------------------------------------------------------

GDS_KIT_FILES             := $(sort $(wildcard $(KIT_DIR)/gds/*.gds))
GDS_EMPTY_CELLS           := fakeram_256x64

# A GDS file and the report of its check
gds_cell_check = $(PYTHON_EXE) scripts/check_gds_cells.py $(1) $(foreach gds,$(GDS_KIT_FILES),--kit $(gds)) \
	--allow-empty '$(GDS_EMPTY_CELLS)' --report $(2)

.PHONY: check-gds-cells

# Every standard cell in the pod's GDS and the top's merged GDS drawn once,
# as in the kit, and every referenced cell defined once
check-gds-cells:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(call gds_cell_check,$(POD_VIEWS)/6_final.gds,$(FLAT_DIR)/gds_cells_ribble_pod.txt) || status=1; \
	$(call gds_cell_check,$(TOP_RESULTS)/6_final.gds,$(FLAT_DIR)/gds_cells_ribble_sce.txt) || status=1; \
	exit $$status

# Each run even when another fails
flat-checks:
	@failed=""; \
	for check in flat-timing flat-lane-skew flat-clocks check-top-floorplan check-abutted-ports check-pin-order; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# -----------------------------------------------------------------------------
#  Sign-off
# -----------------------------------------------------------------------------

# The top's back end ends at this target
TOP_FINISH_TARGET         ?= finish-top

.PHONY: signoff build-levels signoff-run-pod signoff-run-top scan-shift-top

# Both levels from synthesis to GDS, the pod first, since the top is laid
# out with the pod's abstract and timing views.
build-levels:
	$(MAKE) --no-print-directory views-pod
	$(MAKE) --no-print-directory $(TOP_FINISH_TARGET)

# The top's run reads the pod's run of the same grade for its check of the
# levels, so each pod run's output folder is the one that its top expects.
# SIGNOFF_RECORD=--record writes the figures of the runs into runs/signoff.csv.
SIGNOFF_RECORD            ?=

.PHONY: signoff-run-pod-1250 signoff-run-top-1250 signoff-run-pods

# Both grades' pod runs side by side, each on half the jobs. The tops run
# one at a time, since each reads the pods' GDS into its own DRC.
POD_SIGNOFF_JOBS          ?= $(shell echo $$(( ($(SIGNOFF_JOBS) + 1) / 2 )))

signoff-run-pods:
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-pod SIGNOFF_JOBS=$(POD_SIGNOFF_JOBS) \
	  > $(BUILD)/signoff/ribble_pod.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff-run-pod-1250 SIGNOFF_JOBS=$(POD_SIGNOFF_JOBS) \
	  > $(BUILD)/signoff/ribble_pod_1250.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat $(BUILD)/signoff/ribble_pod.log $(BUILD)/signoff/ribble_pod_1250.log; \
	exit $$status

signoff-run-pod:
	signoff run signoff/ribble_pod.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ribble_pod

signoff-run-top:
	signoff run signoff/ribble_sce.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ribble_sce

signoff-run-pod-1250:
	signoff run signoff/ribble_pod_1250.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ribble_pod_1250

signoff-run-top-1250:
	signoff run signoff/ribble_sce_1250.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ribble_sce_1250

# -----------------------------------------------------------------------------
#  Idle power
# -----------------------------------------------------------------------------

# Power of both levels over the workload's idle window, which the workload
# marks right after reset, and the registers that are clocked there by
# module. The sign-off configurations take the window from their variable
# window, whose default is the capture window.
IDLE_POWER_DIR            := $(BUILD)/signoff

.PHONY: power-idle

# Both grades, each level with the runs of its own grade's configuration
power-idle:
	@for config in ribble_pod ribble_pod_1250 ribble_sce ribble_sce_1250; do \
	  case $$config in ribble_pod*) layout="-D results=$(POD_RESULTS)" ;; \
	    *) layout="-D results=$(TOP_RESULTS) -D pod_views=$(POD_VIEWS)" ;; esac; \
	  signoff run signoff/$$config.toml --only power -j $(SIGNOFF_JOBS) -D window=idle $$layout \
	    --out $(IDLE_POWER_DIR)/$${config}_idle || exit 1; \
	  python3 scripts/power_groups.py --run $(IDLE_POWER_DIR)/$${config}_idle \
	    --report $(IDLE_POWER_DIR)/$${config}_idle_groups.txt || exit 1; \
	done

# The stitch record counts the top's own chains from 0, while the trace
# counts chains by their scan port, so a copy of the record is renumbered
# by port before the two are compared.
$(FLAT_DIR)/ribble_sce_scan_chains.txt: $(TOP_REPORTS)/4_scan_chains.txt
	@mkdir -p $(@D)
	sed -E 's/^chain [0-9]+ ([0-9]+) scan_in\[([0-9]+)\]/chain \2 \1 scan_in[\2]/' $< > $@

# Scan shift through the top's chains and the pods' chains in its netlist
scan-shift-top: $(TOP_NETLIST) $(FLAT_DIR)/ribble_sce_scan_chains.txt
	$(MAKE) --no-print-directory scan-shift NETLIST="$(TOP_NETLIST) $(POD_NETLIST)" TOP=ribble_sce \
	  SCAN_CLOCK=scan_clk SCAN_RECORD=$(FLAT_DIR)/ribble_sce_scan_chains.txt SCAN_RUN=ribble_sce

# Unknowns after reset on the final netlists of both levels
XNET_TOP_RUN              ?= xcheck_netlist

.PHONY: xcheck-netlist-top
xcheck-netlist-top: $(TOP_NETLIST)
	$(MAKE) --no-print-directory xcheck-netlist XNET_NETLIST="$(TOP_NETLIST) $(POD_NETLIST)" \
	  XNET_RUN=$(XNET_TOP_RUN)

# Both levels are built from the RTL at the 1,250 MHz grade and signed off at
# both grades, then the project's checks judge the same layouts.
SIGNOFF_BUILD_STEPS       := build-levels signoff-run-pods signoff-run-top signoff-run-top-1250
SIGNOFF_CHECK_STEPS       := flat-timing flat-lane-skew flat-clocks clocks-pod clocks-top check-top-floorplan \
                             check-spares-pod check-spares-top path-groups \
                             check-abutted-ports check-pin-order check-gds-cells prove-top \
                             scan-shift-pod scan-shift-top xcheck xcheck-netlist-top latency unit check-reset-reach

# Every step runs even when an earlier one fails, and the verdict of each
# is listed at the end. A failed build leaves the later steps to fail on
# their missing inputs.
signoff:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/signoff.txt; \
	for step in $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_CHECK_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then verdict=pass; else verdict=FAIL; fi; \
	  printf '%-22s %s\n' $$step $$verdict >> $(FLAT_DIR)/signoff.txt; \
	done; \
	echo "== verdicts"; \
	cat $(FLAT_DIR)/signoff.txt; \
	! grep -q FAIL $(FLAT_DIR)/signoff.txt
