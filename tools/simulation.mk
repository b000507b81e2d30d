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
              test=link_cut      \
              test=link_reset    \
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

# A run passes when the simulator exits 0, its last line is BENCH PASS and no
# line says BENCH FAIL. Verilator's own closing lines start with '- ' and are
# skipped. A failed run exits non-zero, and so does Poppy after an RTL $error.
# The recipes run under bash -e, so the exit status is taken with ||.
define bench_verdict
if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
  echo "pass  $$run  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
else \
  echo "FAIL  $$run  (exit $$code, see $$log)"; status=1; \
fi
endef

.PHONY: bench bench-verilator

bench: $(SIM_DIR)/bench.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/poppy.$$(echo $$run | tr '+=' ',-').log; \
	  code=0; \
	  poppy sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --threads $(BENCH_JOBS) -nospecify \
	    +$$(echo $$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || code=$$?; \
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
	  code=0; \
	  $(SIM_DIR)/verilator/bench +$$(echo $$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1 || code=$$?; \
	  $(bench_verdict); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Assertion probe
# ----------------------------------------------------------------------------

# The probe forces nets inside the chip, so it stays out of the bench. Each of
# the four qualified assertions must fire when violated after reset or during
# a second reset, and must stay silent when violated over the first core_clk
# edge, before the power-on reset has acted. The link hold check sees link_clk
# edges before that edge only with a slow core_clk, hence 30 ns there, and a
# run that holds none of them fails.
PROBE_TOP  := assertion_probe_tb
PROBE_FILE := tests/cases/assertion_probe_tb.sv
PROBE_DIR  := $(SIM_DIR)/assertion_probe

$(PROBE_DIR)/probe: $(SIM_DIR)/bench.f $(PROBE_FILE)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --top-module $(PROBE_TOP) \
	  -f $(SIM_DIR)/bench.f $(PROBE_FILE) -Mdir $(PROBE_DIR) -o probe

.PHONY: assertion-probe

assertion-probe: $(PROBE_DIR)/probe
	@status=0; \
	for at in after in_reset first_edge; do \
	  for probe in core_hold link_hold background_bist grid_bist; do \
	    case $$probe in \
	      core_hold)       message='core units out of reset during the BIST hold' ;; \
	      link_hold)       message='link domain out of reset during the BIST hold' ;; \
	      background_bist) message='sram_background: BIST_EN changed with a memory enable high' ;; \
	      grid_bist)       message='sram_grid: BIST_EN changed with a memory enable high' ;; \
	    esac; \
	    period=$(BENCH_PERIOD); \
	    if [ $$at = first_edge ] && [ $$probe = link_hold ]; then period=30; fi; \
	    log=$(PROBE_DIR)/$$at.$$probe.log; \
	    code=0; \
	    $(PROBE_DIR)/probe +test=errors +period_ns=$$period +probe=$$probe +probe_at=$$at \
	      > $$log 2>&1 || code=$$?; \
	    fired=no; \
	    if grep -q "$$message" $$log; then fired=yes; fi; \
	    if [ $$at = first_edge ]; then \
	      want=no; \
	      ok=0; \
	      if [ $$code -eq 0 ] && [ $$fired = no ] && grep -q '^PROBE end' $$log; then ok=1; fi; \
	      if [ $$probe = link_hold ] && ! grep -q '(covered)' $$log; then ok=0; fi; \
	    else \
	      want=yes; \
	      ok=0; \
	      if [ $$code -ne 0 ] && [ $$fired = yes ]; then ok=1; fi; \
	    fi; \
	    if grep -q '^PROBE unknown' $$log; then ok=0; fi; \
	    if [ $$ok -eq 1 ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-5s %-11s %-16s fired %-3s expected %-3s exit %s\n' $$verdict $$at $$probe $$fired $$want $$code; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Report port phase through the BIST
# ----------------------------------------------------------------------------

# The bench checks the port phase only while bist_en is low. The wrapper runs
# the BIST test, checks the phase outside the BIST and requires the port held
# in reset while the BIST runs. A failure ends the run with a PORT FAIL line,
# and a run that held no BIST cycle or saw no port change fails too.
PHASE_TOP  := port_phase_tb
PHASE_FILE := tests/cases/port_phase_tb.sv
PHASE_LOG  ?= $(SIM_DIR)/port_phase.log

# $(1) check name. Needs log and code, sets status.
define port_phase_verdict
counts=$$(sed -n 's/^PORT held \([0-9][0-9]*\) BIST cycles, \([0-9][0-9]*\) changes .*$$/\1 \2/p' $$log); \
held=$${counts% *}; changes=$${counts#* }; \
failure=$$(grep -m 1 -E '^PORT FAIL|BENCH FAIL' $$log || true); \
reason=; \
if [ -n "$$failure" ]; then reason=$$failure; \
elif [ $$code -ne 0 ]; then reason="simulator exit $$code"; \
elif ! grep -q '^BENCH PASS$$' $$log; then reason="no BENCH PASS"; \
elif [ -z "$$counts" ] || [ "$$held" -eq 0 ] || [ "$$changes" -eq 0 ]; then reason="nothing checked ($${counts:-no counts})"; \
fi; \
if [ -z "$$reason" ]; then \
  echo "$(1) PASS port held in reset for $$held BIST cycles, $$changes changes on the edge after out_clk rose"; \
else \
  echo "$(1) FAIL $$reason ($$log)"; status=1; \
fi
endef

.PHONY: port-phase

port-phase: $(SIM_DIR)/bench.f $(PHASE_FILE)
	@status=0; log=$(PHASE_LOG); code=0; \
	poppy sim -f $(SIM_DIR)/bench.f $(PHASE_FILE) --top $(PHASE_TOP) --threads $(BENCH_JOBS) -nospecify \
	  +test=bist +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || code=$$?; \
	$(call port_phase_verdict,port-phase); \
	exit $$status
