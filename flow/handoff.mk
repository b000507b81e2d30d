# =============================================================================
# handoff.mk    integration views of the final layout
# =============================================================================

ifeq ($(origin PNR),undefined)
include tools/layout.mk
endif

LAYOUT_DIR   ?= build/layout
HANDOFF_DIR  ?= build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

HANDOFF_DB     := $(LAYOUT_DIR)/final.odb
HANDOFF_SCRIPT := flow/handoff.tcl flow/settings.tcl
HANDOFF_SDC    := $(wildcard constraints/*.sdc)

# Corner names as the kit writes them
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift bist

HANDOFF_VIEWS := \
  $(HANDOFF_DIR)/occupancy_chip.gds \
  $(HANDOFF_DIR)/occupancy_chip.v \
  $(HANDOFF_DIR)/occupancy_chip.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/occupancy_chip_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/occupancy_chip_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/occupancy_chip_$(mode).sdc)

.PHONY: handoff handoff-clean

handoff: $(HANDOFF_DIR)/MANIFEST.txt

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# -----------------------------------------------------------------------------
# Session of the place-and-route tool
# -----------------------------------------------------------------------------

# Arguments are the step, the log name and the environment. A failed or
# empty result is removed.
define run_handoff
	@echo "handoff: $(2)"
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_STEP=$(1) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUTPUT=$@ $(3) $(PNR) flow/handoff.tcl \
	  > $(HANDOFF_LOGS)/$(2).log 2>&1 || { rm -f $@; grep -E 'FAIL|Error' $(HANDOFF_LOGS)/$(2).log || tail -5 $(HANDOFF_LOGS)/$(2).log; exit 1; }
	@test -s $@ || { echo "handoff: $@ is missing or empty"; rm -f $@; exit 1; }
endef

# -----------------------------------------------------------------------------
# Layout and netlist
# -----------------------------------------------------------------------------

$(HANDOFF_DIR)/occupancy_chip.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
	@test -s $@ || { echo "handoff: $@ is missing or empty"; rm -f $@; exit 1; }

$(HANDOFF_DIR)/occupancy_chip.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@
	@test -s $@ || { echo "handoff: $@ is missing or empty"; rm -f $@; exit 1; }

$(HANDOFF_DIR)/occupancy_chip.lef: $(HANDOFF_DB) $(HANDOFF_SCRIPT)
	$(call run_handoff,lef,abstract)
	@grep -E '^abstract' $(HANDOFF_LOGS)/abstract.log

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off's extraction of the final layout, one file a corner: the
# capacitance is scaled by 1.12 at the slow corner and by 0.88 at the fast one
$(HANDOFF_DIR)/occupancy_chip_%.spef: $(LAYOUT_DIR)/final_rc/slow.spef
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final_rc/$(firstword $(subst _, ,$*)).spef $@
	@grep -q '^\*D_NET ' $@ || { echo "handoff: no nets in $@"; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Constraints by mode
# -----------------------------------------------------------------------------

$(HANDOFF_DIR)/occupancy_chip_%.sdc: $(HANDOFF_DB) $(HANDOFF_SCRIPT) $(HANDOFF_SDC)
	$(call run_handoff,sdc,constraints_$*,HANDOFF_MODE=$*)
	@grep -E '^constraints' $(HANDOFF_LOGS)/constraints_$*.log

# -----------------------------------------------------------------------------
# Timing models by corner
# -----------------------------------------------------------------------------

# The models are written from a run-time copy of the constraints without the
# set_driving_cell line of board.sdc. That line names a pad cell of one
# corner's library, and a model's input arcs are tables over the transition
# at its pins, which the integrating design sets.
HANDOFF_MODEL_SDC := $(addprefix $(HANDOFF_DIR)/model_sdc/,$(notdir $(HANDOFF_SDC)))

$(HANDOFF_DIR)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell .*-lib_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "handoff: driving cell left in $@"; rm -f $@; exit 1; fi
	@test -s $@ || { echo "handoff: $@ is missing or empty"; rm -f $@; exit 1; }

# Each corner runs in a session of its own, with that corner's libraries alone
HANDOFF_MODEL_ENV = HANDOFF_CORNER=$(firstword $(subst _, ,$*)) HANDOFF_MODE=func \
  HANDOFF_SDC_DIR=$(HANDOFF_DIR)/model_sdc HANDOFF_SPEF=$(HANDOFF_DIR)/occupancy_chip_$*.spef

$(HANDOFF_DIR)/occupancy_chip_%.lib: $(HANDOFF_DB) $(HANDOFF_SCRIPT) $(HANDOFF_MODEL_SDC) $(HANDOFF_DIR)/occupancy_chip_%.spef
	$(call run_handoff,model,model_$*,$(HANDOFF_MODEL_ENV))
	@grep -E '^model' $(HANDOFF_LOGS)/model_$*.log > $(HANDOFF_LOGS)/model_$*.rpt
	@tail -1 $(HANDOFF_LOGS)/model_$*.rpt

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS)
	@rm -f $@
	@cd $(HANDOFF_DIR) && { \
	  printf '%-36s %12s  %s\n' file bytes sha256; \
	  for view in $(notdir $^); do \
	    test -s $$view || { echo "handoff: $$view is missing or empty" >&2; exit 1; }; \
	    printf '%-36s %12d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	  done; } > MANIFEST.txt.new || { rm -f MANIFEST.txt.new; exit 1; }
	@mv $@.new $@
	@cat $@

# -----------------------------------------------------------------------------
# Pad table of the integration notes
# -----------------------------------------------------------------------------

# Reads the final DEF as it stands, so that the table never starts a layout
# run. PAD_TABLE_RUN names the run in the table, for example "run 10".
PAD_TABLE_RUN  ?=
PAD_TABLE_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

.PHONY: pad-table

pad-table:
	@test -n "$(PAD_TABLE_RUN)" || { echo "pad-table: set PAD_TABLE_RUN to the run of the layout"; exit 1; }
	@test -s $(LAYOUT_DIR)/final.def || { echo "pad-table: $(LAYOUT_DIR)/final.def is missing"; exit 1; }
	python3 flow/pad_table.py --run "$(PAD_TABLE_RUN)" $(LAYOUT_DIR)/final.def $(PAD_TABLE_LEFS) > doc/pad_ring.rst.new \
	  || { rm -f doc/pad_ring.rst.new; exit 1; }
	mv doc/pad_ring.rst.new doc/pad_ring.rst

# -----------------------------------------------------------------------------
# Slack at the interfaces and output window
# -----------------------------------------------------------------------------

# Plain OpenROAD reads the final DEF and sign-off's parasitics as they stand,
# one session a mode and corner, so that the report never starts a layout run
INTERFACE_STA      := openroad -no_init -threads 2 -exit
INTERFACE_JOBS     := 4
INTERFACE_DIR      := $(LAYOUT_DIR)/interface_timing
INTERFACE_REPORT   := $(LAYOUT_DIR)/interface_timing.rpt
INTERFACE_MODES    := func bist shift
INTERFACE_CORNERS  := slow fast
INTERFACE_NAMES    := link_inputs link_reset core_reset report_outputs output_clock \
                      scan_inputs scan_enable scan_outputs bist_flags
INTERFACE_WINDOW   := "slow +clock early" "slow +data late" "slow +setup" \
                      "fast +clock late" "fast +data early" "fast +hold"
INTERFACE_SESSIONS := $(foreach mode,$(INTERFACE_MODES),\
                        $(foreach corner,$(INTERFACE_CORNERS),$(INTERFACE_DIR)/$(mode)_$(corner).rpt))

.PHONY: interface-timing

# The table takes setup from the slow corner and hold from the fast one
interface-timing:
	@test -s $(LAYOUT_DIR)/final.def || { echo "interface timing: $(LAYOUT_DIR)/final.def is missing"; exit 1; }
	@rm -rf $(INTERFACE_DIR) $(INTERFACE_REPORT)
	@$(MAKE) --no-print-directory -j $(INTERFACE_JOBS) $(INTERFACE_SESSIONS)
	@awk -v names="$(INTERFACE_NAMES)" -v modes="$(INTERFACE_MODES)" ' \
	  $$1 == "interface" { slack[$$2, $$3, $$4, $$5] = $$6 } \
	  END { \
	    mode_count = split(modes, mode_list, " "); name_count = split(names, name_list, " "); \
	    printf "table     %-16s", "interface"; \
	    for (i = 1; i <= mode_count; i++) printf " %8s %8s", mode_list[i], mode_list[i]; \
	    printf "\ntable     %-16s", ""; \
	    for (i = 1; i <= mode_count; i++) printf " %8s %8s", "setup", "hold"; \
	    printf "\n"; \
	    for (j = 1; j <= name_count; j++) { \
	      printf "table     %-16s", name_list[j]; \
	      for (i = 1; i <= mode_count; i++) \
	        printf " %8s %8s", slack[mode_list[i], "slow", "setup", name_list[j]], slack[mode_list[i], "fast", "hold", name_list[j]]; \
	      printf "\n"; \
	    } \
	    printf "\n"; \
	  }' $(INTERFACE_SESSIONS) > $(INTERFACE_REPORT).new
	@cat $(INTERFACE_SESSIONS) >> $(INTERFACE_REPORT).new
	@missing=0; \
	for mode in $(INTERFACE_MODES); do \
	  for corner in $(INTERFACE_CORNERS); do \
	    for check in setup hold; do \
	      for name in all $(INTERFACE_NAMES); do \
	        grep -Eq "^(worst|interface) +$$mode +$$corner +$$check +$$name +(--|[-+][0-9]+\.[0-9]{3}  .+ -> .+)$$" $(INTERFACE_REPORT).new \
	          || { echo "interface timing: no $$check line of $$name in $$mode $$corner"; missing=1; }; \
	      done; \
	    done; \
	  done; \
	done; \
	for figure in $(INTERFACE_WINDOW); do \
	  grep -Eq "^window +func +$$figure +-?[0-9]+\.[0-9]{3}  " $(INTERFACE_REPORT).new \
	    || { echo "interface timing: no window line '$$figure' in func"; missing=1; }; \
	done; \
	test $$missing = 0 || { rm -f $(INTERFACE_REPORT).new; exit 1; }
	@mv $(INTERFACE_REPORT).new $(INTERFACE_REPORT)
	@sed -n '/^table/p; /^worst .* setup/p; /^window/p' $(INTERFACE_REPORT)

$(INTERFACE_DIR)/%.rpt:
	@mkdir -p $(@D)
	@echo "interface timing: $*"
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) LAYOUT_DIR=$(LAYOUT_DIR) INTERFACE_REPORT=$@ \
	  $(INTERFACE_STA) flow/interface_timing.tcl > $(INTERFACE_DIR)/$*.log 2>&1 \
	  || { rm -f $@; grep -E 'FAIL|Error' $(INTERFACE_DIR)/$*.log || tail -5 $(INTERFACE_DIR)/$*.log; exit 1; }
	@test -s $@ || { echo "interface timing: $@ is missing or empty"; exit 1; }
