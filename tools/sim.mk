# ============================================================================
# sim.mk : testbench runs in Poppy and Verilator
# ============================================================================

SIM_DIR       ?= build/tb
SIM_FILES     := tb/files.f
SIM_TOP       := ribble_sce_tb
SIM_PERIOD_NS := 0.9412
SIM_RUNS      := workload saturation modes registers upload edges triggers bursts resets model force
SIM_SEED      ?= 1

# The resets run starts from a random register state in both simulators.
# Verilator prints its own lines, starting with "- ", after $$finish.
POPPY_START_resets := --two-state=random:$(SIM_SEED) --two-state-module ribble_sce
VL_START_resets    := +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)

POPPY         := poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps
VERILATOR     := verilator --binary --timing --timescale 1ns/1ps --x-initial unique \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --build-jobs 2

LATENCY_FILES := tests/latency_tb.sv
LATENCY_TOP   := latency_tb

.PHONY: sim sim-verilator latency

# ----------------------------------------------------------------------------
# Poppy, every run
# ----------------------------------------------------------------------------

sim:
	@mkdir -p $(SIM_DIR)/poppy
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  case $$run in resets) start="$(POPPY_START_resets)" ;; *) start="" ;; esac; \
	  $(POPPY) -f $(SIM_FILES) --top $(SIM_TOP) $$start +test=$$run +seed=$(SIM_SEED) \
	    +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy/$$run.log 2>&1; \
	  result=$$(tail -n 1 $(SIM_DIR)/poppy/$$run.log); \
	  printf '%-12s %s\n' $$run "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	grep -h '^FIGURE' $(SIM_RUNS:%=$(SIM_DIR)/poppy/%.log); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Verilator, built once, every run timed
# ----------------------------------------------------------------------------

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_FILES) $(shell grep -v '^//' $(SIM_FILES) 2>/dev/null)
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) --top-module $(SIM_TOP) -f $(SIM_FILES) --Mdir $(SIM_DIR)/verilator/obj \
	  -o ../$(SIM_TOP) > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1)

sim-verilator: $(SIM_DIR)/verilator/$(SIM_TOP)
	@failed=""; start_all=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  case $$run in resets) start="$(VL_START_resets)" ;; *) start="" ;; esac; \
	  begin=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/$(SIM_TOP) $$start +test=$$run +seed=$(SIM_SEED) \
	    +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/verilator/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  result=$$(grep -v '^- ' $(SIM_DIR)/verilator/$$run.log | tail -n 1); \
	  printf '%-12s %6.2f s  %s\n' $$run $$seconds "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	printf 'all runs     %6.2f s\n' $$(echo "$$(date +%s.%N) - $$start_all" | bc); \
	grep -h '^FIGURE' $(SIM_RUNS:%=$(SIM_DIR)/verilator/%.log); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# FIFO output to SRAM write, in core cycles
# ----------------------------------------------------------------------------

# The latency bench at the core period of each speed grade
LATENCY_PERIODS_NS := 0.9412 0.8

latency:
	@mkdir -p $(SIM_DIR)/latency
	@status=0; \
	for period in $(LATENCY_PERIODS_NS); do \
	  log=$(SIM_DIR)/latency/latency_$$period.log; \
	  $(POPPY) -f $(SIM_FILES) $(LATENCY_FILES) --top $(LATENCY_TOP) +period_ns=$$period > $$log 2>&1; \
	  echo "period $$period ns:"; \
	  grep -E '^(FIGURE|ERROR)' $$log; \
	  [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || { echo "latency bench at $$period ns: no BENCH PASS"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Unit benches of the pod front, pod core and top
# ----------------------------------------------------------------------------

UNIT_BENCHES := pod_front pod_core top

.PHONY: unit

unit:
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  echo "== $$bench"; \
	  SIMULATOR="$(POPPY)" tests/unit/run_$$bench.sh || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
