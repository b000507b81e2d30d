# =============================================================================
# Makefile    build, check and sign-off targets of the occupancy chip
# =============================================================================

SHELL          := bash
.SHELLFLAGS    := -eu -o pipefail -c
.DEFAULT_GOAL  := synth

SIGNOFF_CONFIG := signoff/occupancy_chip.toml

# Kit and flow platform, where the machine keeps them unless set
export PDK_ROOT   ?= /opt/pdk
export FLOW_HOME  ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CORES  := 8
SIGNOFF_FLAGS  ?=

# Layout results and targets of the flow under flow/
PLACED_DEF          ?= build/layout/3_place.def
PLACED_NETLIST      ?= build/layout/3_place.v
LAYOUT_PLACE_TARGET ?= place
LAYOUT_CHECK_TARGET ?= check-floorplan

include tools/synthesis.mk
-include tools/simulation.mk
-include tools/gate.mk
-include tools/layout.mk
-include flow/layout.mk
-include tools/activity.mk
-include flow/power.mk
-include flow/handoff.mk
-include flow/antenna.mk

.PHONY: synth rtl-list early check-design ci signoff

synth: $(SYNTH_NETLIST)

# Rewrites the RTL list of design.json from rtl/, package first
rtl-list:
	python3 -c 'import glob, json; \
	    package = "rtl/occupancy_pkg.sv"; \
	    design = json.load(open("design.json")); \
	    design["files"] = [package] + sorted(set(glob.glob("rtl/*.sv")) - {package}); \
	    open("design.json", "w").write(json.dumps(design, indent=2) + "\n")'

# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------

# Placed layout once the flow has written it, else the synthesized netlist
EARLY_INPUT ?= $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(SIGNOFF_CORES)

# Lock, design description, testbench, coverage and the mutant draw
DESIGN_CHECKS ?= lock,design,bench,coverage,mutants

check-design:
	signoff run $(SIGNOFF_CONFIG) --only $(DESIGN_CHECKS) --out build/signoff/ci -j $(SIGNOFF_CORES)

# The project's own checks of what the sign-off command leaves out
OWN_CHECKS := check-final diode-check keepout-check clock-skew eco-skew-check clock-segments clock-top topmetal2-spacing \
              scan-flush scan-out reset-x bist-gate port-phase-gate link-reset-gate power-maps

# The sign-off command, then every own check, each run even after a failure.
# The synthesized netlist is sign-off's reference, and the configuration's
# feed points must be the layout's before the long run starts.
signoff: layout $(SYNTH_NETLIST) power-sources-check
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=$$?; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Each step is its own make call, so the first failure stops the run and a
# missing layout target is an error rather than a skip.
ci:
	$(MAKE) check-design
	$(MAKE) outline-check
	$(MAKE) clock-budget-check
	$(MAKE) $(LAYOUT_PLACE_TARGET)
	test -s $(PLACED_DEF) && test -s $(PLACED_NETLIST)
	$(MAKE) mode-timing ir
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_SCAN=1
	$(MAKE) early EARLY_INPUT=$(PLACED_DEF)
	$(MAKE) $(LAYOUT_CHECK_TARGET)
