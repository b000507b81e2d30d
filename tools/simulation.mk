# ============================================================================
# simulation.mk    testbench runs in Poppy and Verilator
# ============================================================================

SIM_DIR      ?= build/tb
BENCH_TOP    := occupancy_tb
BENCH_PERIOD := 9.708
BENCH_JOBS   := 4

# One entry a run, plusargs joined by '+'
BENCH_RUNS := test=workload      \
              test=virus         \
              test=bist          \
              test=forwarding    \
              test=peaks         \
              test=resets        \
              test=window        \
              test=frame_gap     \
              test=ray           \
              test=errors        \
              test=random+seed=1

# Kit cells that the RTL instantiates, by the project's own models
BENCH_KIT := tb/cells/sg13g2_cells.sv

# The model imports the build package, and the bench imports the model
BENCH_PKG   := rtl/occupancy_pkg.sv
BENCH_RTL   ?= $(filter-out $(BENCH_PKG),$(wildcard rtl/*.sv))
BENCH_FILES := $(BENCH_PKG) model/occupancy_model.sv $(BENCH_RTL) $(wildcard tb/models/*.sv) \
               tb/occupancy_pins.sv tb/occupancy_runner.sv tb/occupancy_tb.sv

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

$(SIM_DIR)/bench.f: $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(BENCH_FILES) $(BENCH_KIT) > $@

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
# Verilator's own closing lines start with '- ' and are skipped.
define bench_verdict
if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
  echo "pass  $$run  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
else \
  echo "FAIL  $$run  (see $$log)"; status=1; \
fi
endef

.PHONY: bench bench-verilator

bench: $(SIM_DIR)/bench.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/poppy.$$(echo $$run | tr '+=' ',-').log; \
	  poppy sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --threads $(BENCH_JOBS) -nospecify \
	    +$$(echo $$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  $(bench_verdict); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

$(SIM_DIR)/verilator/bench: $(SIM_DIR)/bench.f
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --top-module $(BENCH_TOP) \
	  -f $(SIM_DIR)/bench.f -Mdir $(SIM_DIR)/verilator -o bench

bench-verilator: $(SIM_DIR)/verilator/bench
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/verilator.$$(echo $$run | tr '+=' ',-').log; \
	  $(SIM_DIR)/verilator/bench +$$(echo $$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  $(bench_verdict); \
	done; \
	exit $$status
