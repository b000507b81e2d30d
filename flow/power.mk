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
POWER_SPEF       ?= $(POWER_LAYOUT_DIR)/final_rc/typ.spef
POWER_PERIOD     ?= 9.708
POWER_SUPPLY     := 1.2
POWER_PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),/opt/eda/bin/python3)
POWER_TOP        := occupancy_power_tb
POWER_SPICE      := ngspice -b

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

# The timed run repeats the virus with the delays of the routed layout
POWER_SDF                 := $(POWER_DIR)/final_typ.sdf
POWER_TEST_virus_timed    := virus
POWER_MODE_virus_timed    := func
POWER_TITLE_virus_timed   := power virus with delays
POWER_INPUTS_virus_timed  := $(POWER_SDF)
POWER_SIM_virus_timed      = $(call ACTIVITY_SIM_TIMED,$(POWER_DIR)/gate.f,$(POWER_TOP),$(POWER_SDF),$(POWER_TOP).bench.dut)

# The scaled run maps the virus window with every load raised by one
# factor, to the power that the sign-off command reads for the same window
POWER_SCALE_CSV              ?= runs/signoff.csv
POWER_FROM_virus_scaled      := virus
POWER_MODE_virus_scaled      := func
POWER_TITLE_virus_scaled     := power virus at sign-off power
POWER_SCALE_FILE_virus_scaled := $(POWER_DIR)/virus_scaled/scale.txt
POWER_MAPS                   := $(POWER_RUNS) virus_scaled

POWER_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
POWER_BENCH := rtl/occupancy_pkg.sv model/occupancy_model.sv $(wildcard tb/models/*.sv) \
               tb/occupancy_pins.sv tb/occupancy_runner.sv tb/occupancy_tb.sv \
               tb/power/occupancy_power_tb.sv

.PHONY: power-maps power-timed doc-power-maps doc-power-timed power-clean FORCE

# -----------------------------------------------------------------------------
# Gate-level file list, feed points and delays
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

# Sign-off's feed points are written into its configuration by hand, so they
# are held to the final layout's before sign-off starts
.PHONY: power-sources-check
power-sources-check: $(POWER_DIR)/sources.txt
	@grep '^sources\.' $(SIGNOFF_CONFIG) > $(POWER_DIR)/sources_config.txt || true
	@diff $(POWER_DIR)/sources_config.txt $(POWER_DIR)/sources.txt \
	  || { echo "power-sources-check FAIL: the feed points of $(SIGNOFF_CONFIG) are not the final layout's"; exit 1; }
	@echo "power-sources-check PASS: $(SIGNOFF_CONFIG) holds the final layout's feed points"

$(POWER_SDF): $(POWER_DB) $(POWER_SPEF) flow/power_map.tcl flow/settings.tcl flow/settings_power.tcl constraints/func.sdc
	@mkdir -p $(@D)
	@rm -f $@
	LAYOUT_DIR=$(POWER_LAYOUT_DIR) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_STEP=sdf POWER_SDF=$@ \
	  POWER_DIR=$(POWER_DIR) POWER_MODE=func $(PNR) flow/power_map.tcl > $(POWER_DIR)/sdf.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/sdf.log; rm -f $@; exit 1; }
	@grep -q '(INSTANCE ' $@ || { echo "power: $@ times no instance"; exit 1; }

# -----------------------------------------------------------------------------
# Activity, per run
# -----------------------------------------------------------------------------

# The first run goes to the end of the test and must pass, and gives the
# window: the bench's own for the virus, the wrapper's for the others. The
# second run repeats it, dumps the window and stops at its end. The
# simulator's own closing lines (after a dash or in brackets) may follow the
# verdict.
define power_run

POWER_TEST_$(1) ?= $(1)
POWER_SIM_$(1)  ?= $$(call ACTIVITY_SIM,$(POWER_DIR)/gate.f,$(POWER_TOP))

$(POWER_DIR)/$(1)/window.txt: $(POWER_DIR)/gate.f $(POWER_BENCH) $(POWER_NETLIST) $(POWER_INPUTS_$(1))
	@mkdir -p $$(@D)
	@echo "power: $(1), full gate-level run"
	$$(POWER_SIM_$(1)) +test=$$(POWER_TEST_$(1)) +period_ns=$(POWER_PERIOD) \
	  > $(POWER_DIR)/$(1)/full.log 2>&1 || { tail -20 $(POWER_DIR)/$(1)/full.log; exit 1; }
	@if [ "$$$$(grep -v '^- ' $(POWER_DIR)/$(1)/full.log | grep -v '^\[' | tail -n 1)" != "BENCH PASS" ] \
	    || grep -q "BENCH FAIL" $(POWER_DIR)/$(1)/full.log; then \
	  echo "power: $(1) does not pass at gate level (see $(POWER_DIR)/$(1)/full.log)"; exit 1; \
	fi
	@awk -v run=$$(POWER_TEST_$(1)) ' \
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
	$$(POWER_SIM_$(1)) +test=$$(POWER_TEST_$(1)) +period_ns=$(POWER_PERIOD) \
	  +vcd_file=$$@ +window_from_ns=$$$$from +window_to_ns=$$$$to \
	  > $(POWER_DIR)/$(1)/dump.log 2>&1 || { tail -20 $(POWER_DIR)/$(1)/dump.log; rm -f $$@; exit 1; }; \
	grep -q "^WINDOW dumped from_ns $$$$from to_ns $$$$to$$$$" $(POWER_DIR)/$(1)/dump.log \
	  || { echo "power: $(1) dump did not cover $$$$from to $$$$to ns"; rm -f $$@; exit 1; }; \
	if [ $$(POWER_TEST_$(1)) = virus ] && ! grep -q "^FIGURE virus_from_ns $$$$from$$$$" $(POWER_DIR)/$(1)/dump.log; then \
	  echo "power: the dump run printed another virus window"; rm -f $$@; exit 1; \
	fi
	@test -s $$@ || { echo "power: $$@ is empty"; exit 1; }

endef

# -----------------------------------------------------------------------------
# Power and IR drop, per run
# -----------------------------------------------------------------------------

define power_map

POWER_FROM_$(1) ?= $(1)

# The map step also writes the grid of each rail as a deck and the SRAM
# outlines and pin shapes
$(POWER_DIR)/$(1)/result.txt: $(POWER_DIR)/$$(POWER_FROM_$(1))/activity.vcd $(POWER_SCALE_FILE_$(1)) \
                               $(POWER_DIR)/sources.txt $(POWER_DB) $(POWER_SPEF) \
                               flow/power_map.tcl flow/settings.tcl flow/settings_power.tcl constraints/$(POWER_MODE_$(1)).sdc
	@echo "power: $(1), power and IR drop"
	@rm -f $$@
	LAYOUT_DIR=$(POWER_LAYOUT_DIR) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
	  POWER_VCD=$(POWER_DIR)/$$(POWER_FROM_$(1))/activity.vcd \
	  POWER_WINDOW="$$$$(cat $(POWER_DIR)/$$(POWER_FROM_$(1))/window.txt)" POWER_SOURCES=$(POWER_DIR)/sources.txt \
	  $(if $(POWER_SCALE_FILE_$(1)),POWER_SCALE="$$$$(cat $(POWER_SCALE_FILE_$(1)))") \
	  POWER_DIR=$(POWER_DIR)/$(1) POWER_MODE=$(POWER_MODE_$(1)) \
	  $(PNR) flow/power_map.tcl > $(POWER_DIR)/$(1)/power_map.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$(1)/power_map.log; rm -f $$@; exit 1; }
	@test -s $$@

# Node voltages of the whole grid, every layer, from the circuit simulator
$(POWER_DIR)/$(1)/grid_VDD.raw $(POWER_DIR)/$(1)/grid_VSS.raw &: $(POWER_DIR)/$(1)/result.txt flow/ir_map.py
	@for net in VDD VSS; do \
	  rm -f $(POWER_DIR)/$(1)/grid_$$$$net.raw; \
	  $(POWER_PYTHON) flow/ir_map.py deck $(POWER_DIR)/$(1)/grid_$$$$net.sp $(POWER_DIR)/$(1)/grid_$$$$net.cir \
	    $(POWER_DIR)/$(1)/grid_$$$$net.raw || exit 1; \
	  echo "power: $(1), $$$$net grid solution"; \
	  $(POWER_SPICE) $(POWER_DIR)/$(1)/grid_$$$$net.cir > $(POWER_DIR)/$(1)/grid_$$$$net.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$(1)/grid_$$$$net.log; exit 1; }; \
	  test -s $(POWER_DIR)/$(1)/grid_$$$$net.raw || { echo "power: no solution for $$$$net"; exit 1; }; \
	done

$(POWER_DIR)/$(1)/ir_VDD.png $(POWER_DIR)/$(1)/ir_VSS.png &: $(POWER_DIR)/$(1)/grid_VDD.raw \
                                                             $(POWER_DIR)/$(1)/grid_VSS.raw flow/ir_map.py
	$(POWER_PYTHON) flow/ir_map.py map $(POWER_DIR)/$(1)/ir_VDD.csv $(POWER_DIR)/$(1)/ir_VDD.png --net VDD \
	  --title "$(POWER_TITLE_$(1))" --sources $(POWER_DIR)/sources.txt --grid $(POWER_DIR)/$(1) \
	  --supply $(POWER_SUPPLY) --limit-pct $(POWER_LIMIT_PCT)
	$(POWER_PYTHON) flow/ir_map.py map $(POWER_DIR)/$(1)/ir_VSS.csv $(POWER_DIR)/$(1)/ir_VSS.png --net VSS \
	  --title "$(POWER_TITLE_$(1))" --sources $(POWER_DIR)/sources.txt --grid $(POWER_DIR)/$(1) \
	  --supply $(POWER_SUPPLY) --limit-pct $(POWER_LIMIT_PCT)

# SRAM pins and straps, a picture and the figures of each rail
$(POWER_DIR)/$(1)/field_VDD.png $(POWER_DIR)/$(1)/field_VSS.png &: $(POWER_DIR)/$(1)/grid_VDD.raw \
                                                                   $(POWER_DIR)/$(1)/grid_VSS.raw flow/ir_map.py
	@rm -f $(POWER_DIR)/$(1)/field_VDD.txt $(POWER_DIR)/$(1)/field_VSS.txt
	$(POWER_PYTHON) flow/ir_map.py field $(POWER_DIR)/$(1) $(POWER_DIR)/$(1)/field_VDD.png \
	  $(POWER_DIR)/$(1)/field_VDD.txt --net VDD --title "$(POWER_TITLE_$(1))" \
	  --sources $(POWER_DIR)/sources.txt --supply $(POWER_SUPPLY) --limit-pct $(POWER_LIMIT_PCT)
	$(POWER_PYTHON) flow/ir_map.py field $(POWER_DIR)/$(1) $(POWER_DIR)/$(1)/field_VSS.png \
	  $(POWER_DIR)/$(1)/field_VSS.txt --net VSS --title "$(POWER_TITLE_$(1))" \
	  --sources $(POWER_DIR)/sources.txt --supply $(POWER_SUPPLY) --limit-pct $(POWER_LIMIT_PCT)

endef

$(foreach run,$(POWER_RUNS) virus_timed,$(eval $(call power_run,$(run))))
$(foreach run,$(POWER_MAPS) virus_timed,$(eval $(call power_map,$(run))))

# Sign-off's power of the window over the virus's own, checked for its range
$(POWER_DIR)/virus_scaled/scale.txt: $(POWER_DIR)/virus/result.txt $(POWER_SCALE_CSV) flow/ir_map.py
	@mkdir -p $(@D)
	@rm -f $@
	$(POWER_PYTHON) flow/ir_map.py scale $(POWER_SCALE_CSV) $(POWER_DIR)/virus $@

# -----------------------------------------------------------------------------
# Summaries
# -----------------------------------------------------------------------------

POWER_PICTURES := $(foreach run,$(POWER_MAPS),$(foreach kind,ir field,$(foreach net,VDD VSS, \
                    $(POWER_DIR)/$(run)/$(kind)_$(net).png)))

# Always rewritten, so a failing verdict is never left as an up-to-date report
power-maps: $(POWER_PICTURES)
	$(POWER_PYTHON) flow/ir_map.py summary $(POWER_DIR)/power_summary.rpt \
	  $(foreach run,$(POWER_MAPS),$(run)=$(POWER_DIR)/$(run)) \
	  --supply $(POWER_SUPPLY) --limit-pct $(POWER_LIMIT_PCT)

# Power of the virus window with and without the layout's delays
power-timed: $(POWER_DIR)/virus/result.txt $(POWER_DIR)/virus_timed/result.txt
	$(POWER_PYTHON) flow/ir_map.py compare $(POWER_DIR)/timed_summary.rpt \
	  $(POWER_DIR)/virus $(POWER_DIR)/virus_timed

# Maps and summaries for the documents, copied from the last run and
# committed. The timed comparison is copied on its own, since its run can
# fail where the maps pass.
doc-power-maps: power-maps
	mkdir -p doc/ir
	for run in $(POWER_MAPS); do \
	  for net in VDD VSS; do \
	    cp $(POWER_DIR)/$$run/ir_$$net.png doc/ir/$${run}_$$net.png; \
	    cp $(POWER_DIR)/$$run/field_$$net.png doc/ir/$${run}_sram_$$net.png; \
	  done; \
	done
	cp $(POWER_DIR)/power_summary.rpt doc/ir/

doc-power-timed: power-timed
	cp $(POWER_DIR)/timed_summary.rpt doc/ir/

power-clean:
	rm -rf $(POWER_DIR)
