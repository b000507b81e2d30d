# =============================================================================
# patch.mk    release 1.1 base and the metal-only patch on it
# =============================================================================

BASE_DIR     := build/base
BASE_SOURCES := eco/release_1_1
BASE_SOURCE  := $(BASE_SOURCES)/occupancy_chip.v.gz
BASE_DIGESTS := $(BASE_SOURCES)/digests.sha256
BASE_SDC     := $(BASE_SOURCES)/constraints/func.sdc
BASE_NETLIST := $(BASE_DIR)/netlist/occupancy_chip.v

# The base's own stages run in a make of their own, with the base netlist,
# release 1.1's constraints and no patch, so they are exactly those of
# release 1.1
BASE_MAKE := $(MAKE) --no-print-directory LAYOUT_DIR=$(BASE_DIR) LAYOUT_NETLIST=$(BASE_NETLIST) \
             LAYOUT_SDC=$(BASE_SDC) PATCH_FILE=

.PHONY: base base-check base-place masks

# -----------------------------------------------------------------------------
# Base: release 1.1's layout, rebuilt
# -----------------------------------------------------------------------------

# $(1) file, $(2) its name in the digest list
define digest_check
want=$$(awk '$$2 == "$(2)" {print $$1}' $(BASE_DIGESTS)); \
got=$$(sha256sum < $(1) | cut -c1-64); \
if [ -z "$$want" ]; then echo "base: no digest of $(2) in $(BASE_DIGESTS)"; exit 1; fi; \
if [ "$$got" != "$$want" ]; then echo "base: $(2) has SHA-256 $$got, release 1.1 has $$want"; exit 1; fi
endef

$(BASE_NETLIST): $(BASE_SOURCE) $(BASE_DIGESTS)
	@mkdir -p $(@D)
	@gunzip -c $(BASE_SOURCE) > $@.new
	@$(call digest_check,$@.new,netlist)
	@mv $@.new $@

# The recipe runs on every call and leaves the files alone when their stages
# are up to date
$(BASE_DIR)/final.odb $(BASE_DIR)/final.def $(BASE_DIR)/final.gds &: $(BASE_NETLIST) FORCE
	@$(BASE_MAKE) $(BASE_DIR)/final.odb $(BASE_DIR)/final.def $(BASE_DIR)/final.gds
	@$(MAKE) --no-print-directory base-check

base: $(BASE_DIR)/final.gds

base-check:
	@$(call digest_check,$(BASE_DIR)/final.def,final.def)
	@$(call digest_check,$(BASE_DIR)/final.gds,final.gds)
	@echo "base: final DEF and GDS equal release 1.1's byte for byte ($$(sha256sum < $(BASE_DIR)/final.gds | cut -c1-16)...)"

# The base through detailed placement with its placed timing and checks
base-place: $(BASE_NETLIST)
	@$(BASE_MAKE) place mode-timing ir check-floorplan

# -----------------------------------------------------------------------------
# Patch on the routed base
# -----------------------------------------------------------------------------

$(eval $(call stamp,metal_patch,flow/metal_patch.tcl $(PATCH_FILE) $(BASE_DIR)/final.odb))
$(eval $(call stamp,patch_gds,flow/gds.py $(LAYOUT_DIR)/final.def $(BASE_DIR)/final.gds))

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/metal_patch.sha256
	$(call run_stage,metal_patch,PATCH_BASE=$(BASE_DIR)/final.odb PATCH_FILE=$(PATCH_FILE) $(PNR))
	@grep -E '^(patch (base|nets touched|wires|placement|took)|router violations)' $(LAYOUT_DIR)/metal_patch.log

# The GDS keeps the base's fill and loses only the tiles that the new wires block
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/patch_gds.sha256
	@echo "layout: gds on the base's fill"
	@start=$$(date +%s); \
	FILL_FROM=$(BASE_DIR)/final.gds $(PYTHON_EXE) flow/gds.py $(LAYOUT_DIR) > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/gds.log; exit 1; }; \
	echo "layout: gds took $$(( $$(date +%s) - start )) s"
	@grep -E '^(fill|seal)' $(LAYOUT_DIR)/gds.log

# Layer by layer against the base: every layer outside the metal stack must
# be the same, and the report names the metal and via layers that changed
$(LAYOUT_DIR)/masks.rpt: $(BASE_DIR)/final.gds $(LAYOUT_DIR)/final.gds flow/base_layers.py
	@$(PYTHON_EXE) flow/base_layers.py $(BASE_DIR)/final.gds $(LAYOUT_DIR)/final.gds > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@mv $@.log $@
	@grep -E '^(metal and via|PASS)' $@

masks: $(LAYOUT_DIR)/masks.rpt

# -----------------------------------------------------------------------------
# Base sources, made again
# -----------------------------------------------------------------------------

# The base's netlist and constraints come from the commit of release 1.1.
# This target synthesizes that commit again from the history and compares
# the result with the digest, and the constraints with the commit's.
BASE_COMMIT := 73cf1b5

.PHONY: base-sources-check
base-sources-check:
	rm -rf $(BASE_DIR)/fresh
	mkdir -p $(BASE_DIR)/fresh
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/fresh
	$(MAKE) --no-print-directory -C $(BASE_DIR)/fresh synth > $(BASE_DIR)/fresh.log 2>&1 || { tail -20 $(BASE_DIR)/fresh.log; exit 1; }
	@$(call digest_check,$(BASE_DIR)/fresh/build/synth/occupancy_chip.v,netlist)
	diff -r $(BASE_DIR)/fresh/constraints $(BASE_SOURCES)/constraints
	@echo "base: synthesis of $(BASE_COMMIT) gives the committed base netlist, and its constraints are the committed ones"

# -----------------------------------------------------------------------------
# Timing of the patched paths
# -----------------------------------------------------------------------------

# Worst setup and hold path through each net of the patch, by mode and corner
PATCH_RUNS := $(foreach mode,func shift bist,$(foreach corner,slow fast,$(mode)_$(corner)))

$(LAYOUT_DIR)/patch_timing/%.rpt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_rc/slow.spef flow/patch_timing.tcl $(PATCH_FILE)
	@mkdir -p $(@D)
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SPEF_DIR=$(LAYOUT_DIR)/final_rc \
	  PATCH_FILE=$(PATCH_FILE) $(PNR) flow/patch_timing.tcl > $@.log 2>&1 \
	  || { grep -E 'FAIL|Error' $@.log || tail -5 $@.log; exit 1; }
	@grep -q '^patch .* nets ' $@.log || { echo "patch timing $*: no summary line in $@.log"; exit 1; }
	@grep -E '^patch ' $@.log > $@

$(LAYOUT_DIR)/patch_timing.rpt: $(foreach run,$(PATCH_RUNS),$(LAYOUT_DIR)/patch_timing/$(run).rpt)
	@cat $^ > $@
	@grep -E ' nets ' $@

.PHONY: patch-timing
patch-timing: $(LAYOUT_DIR)/patch_timing.rpt
