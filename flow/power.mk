# =============================================================================
# power.mk    window power, static IR drop maps and their summary
# =============================================================================

ifeq ($(origin PNR),undefined)
include tools/layout.mk
endif
ifeq ($(origin ACTIVITY_SIM),undefined)
include tools/activity.mk
endif

POWER_DIR        ?= build/power
POWER_LAYOUT_DIR ?= build/layout
GATE_NETLIST     ?= build/layout/final.v
POWER_DB         ?= $(POWER_LAYOUT_DIR)/final.odb
POWER_PERIOD     ?= 9.708
POWER_SUPPLY     := 1.2
POWER_PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),/opt/eda/bin/python3)
POWER_TOP        := occupancy_power_tb

# The limit comes from the specification's limits file
POWER_LIMIT_PCT  ?= $(shell awk -F' *= *' '$$1 == "ir_drop_pct" { print $$2 }' signoff/occupancy_chip.limits.toml)

# A layout folder given alone brings its own netlist
ifneq ($(filter command line environment,$(origin POWER_LAYOUT_DIR)),)
ifeq ($(filter command line environment,$(origin GATE_NETLIST)),)
POWER_NETLIST := $(POWER_LAYOUT_DIR)/final.v
endif
endif
POWER_NETLIST ?= $(GATE_NETLIST)

POWER_RUNS           := virus workload bist
POWER_MODE_virus     := func
POWER_MODE_workload  := func
POWER_MODE_bist      := bist
POWER_TITLE_virus    := power virus
POWER_TITLE_workload := sustained workload
POWER_TITLE_bist     := memory BIST

POWER_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
POWER_BENCH := rtl/occupancy_pkg.sv model/occupancy_model.sv $(wildcard tb/models/*.sv) \
               tb/occupancy_pins.sv tb/occupancy_runner.sv tb/occupancy_tb.sv \
               tb/power/occupancy_power_tb.sv

.PHONY: power-maps doc-power-maps power-clean FORCE

# -----------------------------------------------------------------------------
# Gate-level file list and feed points
# -----------------------------------------------------------------------------

# Rewritten only when its text changes, so a new netlist path reruns the
# simulations and an unchanged one does not.
$(POWER_DIR)/gate.f: $(POWER_BENCH) $(POWER_NETLIST) $(POWER_KIT) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_BENCH) $(POWER_NETLIST) $(POWER_KIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/sources.txt: $(POWER_DB) flow/power_sources.tcl flow/settings.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(POWER_LAYOUT_DIR) $(PNR) flow/power_sources.tcl > $(POWER_DIR)/sources.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/sources.log; exit 1; }
	grep '^sources\.' $(POWER_DIR)/sources.log > $@.new
	grep -q '^sources\.VDD = \[\[' $@.new && grep -q '^sources\.VSS = \[\[' $@.new \
	  || { echo "power: no VDD or VSS feed points in $(POWER_DIR)/sources.log"; rm $@.new; exit 1; }
	mv $@.new $@

# -----------------------------------------------------------------------------
# Activity, per run
# -----------------------------------------------------------------------------

# The first run goes to the end of the test and must pass, and gives the
# window: the bench's own for the virus, the wrapper's for the others. The
# second run repeats it, dumps the window and stops at its end.
define power_run

$(POWER_DIR)/$(1)/window.txt: $(POWER_DIR)/gate.f $(POWER_BENCH) $(POWER_NETLIST)
	@mkdir -p $$(@D)
	@echo "power: $(1), full gate-level run"
	$$(call ACTIVITY_SIM,$(POWER_DIR)/gate.f,$(POWER_TOP)) +test=$(1) +period_ns=$(POWER_PERIOD) \
	  > $(POWER_DIR)/$(1)/full.log 2>&1 || { tail -20 $(POWER_DIR)/$(1)/full.log; exit 1; }
	@if [ "$$$$(grep -v '^- ' $(POWER_DIR)/$(1)/full.log | tail -n 1)" != "BENCH PASS" ] \
	    || grep -q "BENCH FAIL" $(POWER_DIR)/$(1)/full.log; then \
	  echo "power: $(1) does not pass at gate level (see $(POWER_DIR)/$(1)/full.log)"; exit 1; \
	fi
	@awk -v run=$(1) ' \
	  run == "virus" && $$$$1 == "FIGURE" && $$$$2 == "virus_from_ns" { from = $$$$3; count++ } \
	  run == "virus" && $$$$1 == "FIGURE" && $$$$2 == "virus_to_ns"   { to = $$$$3 } \
	  run != "virus" && $$$$1 == "WINDOW" && $$$$2 == run && $$$$3 == "from_ns" { from = $$$$4; to = $$$$6; count++ } \
	  END { if (count != 1 || from == "" || to + 0 <= from + 0) exit 1; print from, to }' \
	  $(POWER_DIR)/$(1)/full.log > $$@.new \
	  || { echo "power: no single $(1) window in $(POWER_DIR)/$(1)/full.log"; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@echo "power: $(1) window $$$$(cat $$@) ns"

$(POWER_DIR)/$(1)/activity.vcd: $(POWER_DIR)/$(1)/window.txt
	@echo "power: $(1), activity dump"
	@rm -f $$@
	@read from to < $$<; \
	$$(call ACTIVITY_SIM,$(POWER_DIR)/gate.f,$(POWER_TOP)) +test=$(1) +period_ns=$(POWER_PERIOD) \
	  +vcd_file=$$@ +window_from_ns=$$$$from +window_to_ns=$$$$to \
	  > $(POWER_DIR)/$(1)/dump.log 2>&1 || { tail -20 $(POWER_DIR)/$(1)/dump.log; rm -f $$@; exit 1; }; \
	grep -q "^WINDOW dumped from_ns $$$$from to_ns $$$$to$$$$" $(POWER_DIR)/$(1)/dump.log \
	  || { echo "power: $(1) dump did not cover $$$$from to $$$$to ns"; rm -f $$@; exit 1; }; \
	if [ $(1) = virus ] && ! grep -q "^FIGURE virus_from_ns $$$$from$$$$" $(POWER_DIR)/$(1)/dump.log; then \
	  echo "power: the dump run printed another virus window"; rm -f $$@; exit 1; \
	fi
	@test -s $$@ || { echo "power: $$@ is empty"; exit 1; }

$(POWER_DIR)/$(1)/result.txt: $(POWER_DIR)/$(1)/activity.vcd $(POWER_DIR)/sources.txt $(POWER_DB) \
                               flow/power_map.tcl flow/settings.tcl constraints/$(POWER_MODE_$(1)).sdc
	@echo "power: $(1), power and IR drop"
	@rm -f $$@
	LAYOUT_DIR=$(POWER_LAYOUT_DIR) POWER_DB=$(POWER_DB) POWER_VCD=$(POWER_DIR)/$(1)/activity.vcd \
	  POWER_WINDOW="$$$$(cat $(POWER_DIR)/$(1)/window.txt)" POWER_SOURCES=$(POWER_DIR)/sources.txt \
	  POWER_DIR=$(POWER_DIR)/$(1) POWER_MODE=$(POWER_MODE_$(1)) \
	  $(PNR) flow/power_map.tcl > $(POWER_DIR)/$(1)/power_map.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$(1)/power_map.log; rm -f $$@; exit 1; }
	@test -s $$@

$(POWER_DIR)/$(1)/ir_VDD.png $(POWER_DIR)/$(1)/ir_VSS.png &: $(POWER_DIR)/$(1)/result.txt flow/ir_map.py
	$(POWER_PYTHON) flow/ir_map.py map $(POWER_DIR)/$(1)/ir_VDD.csv $(POWER_DIR)/$(1)/ir_VDD.png --net VDD \
	  --title "$(POWER_TITLE_$(1))" --sources $(POWER_DIR)/sources.txt \
	  --supply $(POWER_SUPPLY) --limit-pct $(POWER_LIMIT_PCT)
	$(POWER_PYTHON) flow/ir_map.py map $(POWER_DIR)/$(1)/ir_VSS.csv $(POWER_DIR)/$(1)/ir_VSS.png --net VSS \
	  --title "$(POWER_TITLE_$(1))" --sources $(POWER_DIR)/sources.txt \
	  --supply $(POWER_SUPPLY) --limit-pct $(POWER_LIMIT_PCT)

endef

$(foreach run,$(POWER_RUNS),$(eval $(call power_run,$(run))))

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# Always rewritten, so a failing verdict is never left as an up-to-date report
power-maps: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/ir_VDD.png $(POWER_DIR)/$(run)/ir_VSS.png)
	$(POWER_PYTHON) flow/ir_map.py summary $(POWER_DIR)/power_summary.rpt \
	  $(foreach run,$(POWER_RUNS),$(run)=$(POWER_DIR)/$(run)) \
	  --supply $(POWER_SUPPLY) --limit-pct $(POWER_LIMIT_PCT)

# Maps and summary for the documents, copied from the last run and committed
doc-power-maps: power-maps
	mkdir -p doc/ir
	for run in $(POWER_RUNS); do \
	  for net in VDD VSS; do cp $(POWER_DIR)/$$run/ir_$$net.png doc/ir/$${run}_$$net.png; done; \
	done
	cp $(POWER_DIR)/power_summary.rpt doc/ir/power_summary.rpt

power-clean:
	rm -rf $(POWER_DIR)
