# =============================================================================
# antenna.mk    the kit's antenna deck with diodes counted strictly
# =============================================================================

LAYOUT_DIR      ?= build/layout
ANTENNA_GDS     ?= $(LAYOUT_DIR)/final.gds
ANTENNA_DIR     ?= $(LAYOUT_DIR)/strict_antenna
ANTENNA_THREADS ?= 4
ANTENNA_LIMIT_S ?= 21600
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict

# The kit's deck passes a net whose driver only a higher metal joins, because
# it counts that driver's diffusion as a diode on every layer. This run-time
# copy counts a driver's or a diode's diffusion only from the layer whose
# metal joins it to the gate. It reads the GDS as drawn, so its ratios differ
# from the router's check, and it runs for hours on the whole die, so it
# stays outside CI and make signoff.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@grep -q '"d" => diode' $@ || { echo "antenna-strict: the deck did not take the change"; rm -f $@; exit 1; }

$(ANTENNA_DIR)/antenna.lyrdb: $(ANTENNA_GDS) $(ANTENNA_DIR)/strict.drc
	@echo "antenna-strict: $(ANTENNA_GDS), up to $(ANTENNA_LIMIT_S) s"
	@sha256sum $(ANTENNA_GDS) > $(ANTENNA_DIR)/gds.sha256
	@rm -f $@
	timeout $(ANTENNA_LIMIT_S) klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=occupancy_chip -rd report=$(abspath $@) -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_DIR)/antenna.log 2>&1 || { tail -5 $(ANTENNA_DIR)/antenna.log; rm -f $@; exit 1; }

antenna-strict: $(ANTENNA_DIR)/antenna.lyrdb
	@cat $(ANTENNA_DIR)/gds.sha256
	$(PYTHON_EXE) flow/antenna_report.py $< | tee $(ANTENNA_DIR)/antenna.rpt; exit $${PIPESTATUS[0]}
