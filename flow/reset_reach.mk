# =============================================================================
#  reset_reach.mk : asynchronous resets reaching registers they do not clear
# =============================================================================

# RESET_REACH_RTL names another copy of the RTL folder to check. The files
# are read in the order of the design description, which also names the
# reset ports that the check must find.
RESET_REACH_RTL    ?= rtl
RESET_REACH_DIR    ?= $(BUILD)/reset_reach
RESET_REACH_TOP    ?= ribble_sce
RESET_REACH_DESIGN ?= design.json
RESET_REACH_FILES  ?= $(patsubst rtl/%,$(RESET_REACH_RTL)/%,$(shell python3 -c \
                        'import json; print(*json.load(open("design.json"))["files"])'))

.PHONY: check-reset-reach

check-reset-reach:
	@mkdir -p $(RESET_REACH_DIR)
	@rm -f $(RESET_REACH_DIR)/netlist.json $(RESET_REACH_DIR)/report.txt
	RESET_REACH_TOP=$(RESET_REACH_TOP) RESET_REACH_FILES="$(RESET_REACH_FILES)" \
	  RESET_REACH_JSON=$(RESET_REACH_DIR)/netlist.json \
	  yosys -q -l $(RESET_REACH_DIR)/elaborate.log -c scripts/reset_reach.tcl
	python3 scripts/reset_reach.py $(RESET_REACH_DIR)/netlist.json --top $(RESET_REACH_TOP) \
	  $(if $(RESET_REACH_DESIGN),--design $(RESET_REACH_DESIGN)) --report $(RESET_REACH_DIR)/report.txt
