# =============================================================================
# synthesis.mk    synthesis and equivalence targets
# =============================================================================

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/occupancy_chip.v
SYNTH_SCRIPT  := tools/synthesis.tcl
SYNTH_SDC     := constraints/func.sdc
SYNTH_SDC_ALL := constraints/func.sdc constraints/mission.sdc constraints/board.sdc

# The RTL list is kept once, in design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY := \
  $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: FORCE

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Content stamp: rewritten only when a checksum or the file list changes, so
# a touched file with the same bytes redoes nothing.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC_ALL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	gatesyn $(SYNTH_SCRIPT) $(SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(SYNTH_DIR) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	test -s $@

# -----------------------------------------------------------------------------
# Equivalence with the RTL
# -----------------------------------------------------------------------------

# EQ_NETLIST is the synthesized netlist, or a placed one with EQ_SCAN=1. The
# scan outputs are then taken off both sides and scan_en is held low. The
# check runs in the real folder, because eqcheck refuses a path through a
# link and build/ may be one.
EQ_DIR     := build/eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_SCAN    ?= 0

ifeq ($(EQ_SCAN),1)
EQ_REMOVE    := --remove-port scan_out
EQ_CONSTANTS := constants: {scan_en: 0}
else
EQ_REMOVE    :=
EQ_CONSTANTS :=
endif

# The kit marks its pads as pad cells, which eqcheck keeps as boxes, so the
# held scan_en would stop at its pad. A run-time copy without those marks
# lets every pad act as the buffer that its Liberty function states.
EQ_LIBERTY := $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBERTY)) in/sg13g2_io_slow.lib

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top occupancy_chip --all-boxes $(addprefix --lib ,$(SLOW_LIBERTY)) $(EQ_REMOVE) \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/strip_ports.py $(if $(EQ_REMOVE),scan_out) < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	grep -v 'pad_cell : true\|is_pad : true' $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	    > $(EQ_DIR)/in/sg13g2_io_slow.lib
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBERTY),'$(lib)',)|; s|,]|]|" \
	    -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	status=0; (cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	    tail -4 $(EQ_DIR)/run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equal"; exit 1; fi

# -----------------------------------------------------------------------------
# Tools on the machine
# -----------------------------------------------------------------------------

.PHONY: tools-present

tools-present:
	@for command in gatesyn laypnr eqcheck poppy verilator signoff; do \
	    command -v $$command > /dev/null || { echo "$$command is not on PATH"; exit 1; }; \
	done
