# =============================================================================
#  checks.mk : scan shift and X checks in Poppy
# =============================================================================

CHECK_DIR      := $(BUILD)/scan_xcheck
CHECK_SECONDS  ?= 60
POPPY_FLAGS    := --threads 1 --build-threads 1 --timescale 1ns/1ps -nospecify
CHECK_POPPY    := timeout $(CHECK_SECONDS) poppy sim $(POPPY_FLAGS)

# The kit's models are RVT only. The LVT and SLVT names used by the project
# are wrappers around them, generated from the models' own port lists.
CELL_MODEL_DIR := $(KIT_DIR)/verilog/stdcell
CELL_MODELS    := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_WRAPPERS  := $(CHECK_DIR)/cells_lvt_slvt.v
MACRO_MODELS   := $(KIT_DIR)/verilog/fakeram_256x64.v

# Flop outputs in the wrappers change 20 ps after the clock, so that a flop
# behind a deeper clock buffer chain cannot take its neighbour's new value in
# the same time step.
$(CELL_WRAPPERS): scripts/scan_chains.py $(CELL_MODELS)
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py wrappers --models $(CELL_MODELS) \
	  --source R --flavour L SL --flop-delay 0.02 --output $@

# -----------------------------------------------------------------------------
#  Scan shift
# -----------------------------------------------------------------------------

# A netlist's chains are traced first, which gives each chain's length and
# polarity to the testbench. The run fails if either step fails or if the
# testbench does not end with BENCH PASS.
#   $(1) netlist files   $(2) top module   $(3) shift clock port
#   $(4) stitch record, may be empty      $(5) output folder
define scan_shift
	@mkdir -p $(5)
	@rm -f $(5)/scan_expect.svh $(5)/scan_shift.log
	@status=0; \
	python3 scripts/scan_chains.py trace --netlist $(1) --top $(2) \
	  $(if $(strip $(4)),--report $(4)) --svh $(5)/scan_expect.svh \
	  --summary $(5)/chains.txt > /dev/null || status=1; \
	grep -s '^FAULT' $(5)/chains.txt; \
	$(CHECK_POPPY) +incdir+$(5) -DSCAN_TOP=$(2) -DSCAN_CLOCK=$(3) \
	  $(CELL_MODELS) $(CELL_WRAPPERS) $(MACRO_MODELS) $(1) tests/scan_shift_tb.sv \
	  --top scan_shift_tb > $(5)/scan_shift.log 2>&1 || status=1; \
	grep -E '^(FIGURE|ERROR)|error:' $(5)/scan_shift.log; \
	[ "$$(tail -n 1 $(5)/scan_shift.log)" = "BENCH PASS" ] || status=1; \
	exit $$status
endef

NETLIST        ?=
TOP            ?=
SCAN_CLOCK     ?= scan_clk
SCAN_RECORD    ?=
SCAN_RUN       ?= $(TOP)

.PHONY: scan-shift scan-shift-pod

scan-shift: $(CELL_WRAPPERS)
	@[ -n "$(NETLIST)" ] && [ -n "$(TOP)" ] || { echo "scan-shift needs NETLIST and TOP"; exit 1; }
	$(call scan_shift,$(NETLIST),$(TOP),$(SCAN_CLOCK),$(SCAN_RECORD),$(CHECK_DIR)/$(SCAN_RUN))

# The pod takes scan_clk on its core_clk port in mode shift.
scan-shift-pod: report-pod $(CELL_WRAPPERS)
	$(call scan_shift,$(POD_RESULTS)/3_place.v,ribble_pod,core_clk,$(POD_REPORTS)/3_scan_chains.txt,$(CHECK_DIR)/ribble_pod)

# -----------------------------------------------------------------------------
#  Unknowns after reset
# -----------------------------------------------------------------------------

XCHECK_RTL     ?= $(RTL_ribble_sce)
XCHECK_RUN     ?= xcheck

.PHONY: xcheck

xcheck: $(CELL_WRAPPERS)
	@mkdir -p $(CHECK_DIR)/$(XCHECK_RUN)
	@status=0; \
	$(CHECK_POPPY) $(CELL_MODELS) $(CELL_WRAPPERS) $(MACRO_MODELS) $(XCHECK_RTL) \
	  tests/xcheck_tb.sv --top xcheck_tb > $(CHECK_DIR)/$(XCHECK_RUN)/xcheck.log 2>&1 || status=1; \
	grep -E '^(FIGURE|ERROR)|error:' $(CHECK_DIR)/$(XCHECK_RUN)/xcheck.log; \
	[ "$$(tail -n 1 $(CHECK_DIR)/$(XCHECK_RUN)/xcheck.log)" = "BENCH PASS" ] || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
#  Unknowns after reset on the routed netlists
# -----------------------------------------------------------------------------

# The top netlist with the pods' netlists, judged at its ports and by register
# reads through the ring (tests/xcheck_netlist_tb.sv). XNET_REVISION is the
# value that REVISION must read. A 96,000-cell netlist takes about 1.5 minutes.
XNET_NETLIST   ?=
XNET_REVISION  ?= 1
XNET_RUN       ?= xcheck_netlist
XNET_SECONDS   ?= 900

.PHONY: xcheck-netlist

xcheck-netlist: $(CELL_WRAPPERS)
	@[ -n "$(XNET_NETLIST)" ] || { echo "xcheck-netlist needs XNET_NETLIST"; exit 1; }
	@mkdir -p $(CHECK_DIR)/$(XNET_RUN)
	@status=0; \
	timeout $(XNET_SECONDS) poppy sim $(POPPY_FLAGS) -DXCHECK_REVISION=$(XNET_REVISION) \
	  $(CELL_MODELS) $(CELL_WRAPPERS) $(MACRO_MODELS) $(XNET_NETLIST) \
	  tests/xcheck_netlist_tb.sv --top xcheck_netlist_tb > $(CHECK_DIR)/$(XNET_RUN)/xcheck.log 2>&1 || status=1; \
	grep -E '^(FIGURE|ERROR)|error:' $(CHECK_DIR)/$(XNET_RUN)/xcheck.log; \
	[ "$$(tail -n 1 $(CHECK_DIR)/$(XNET_RUN)/xcheck.log)" = "BENCH PASS" ] || status=1; \
	exit $$status
