# =============================================================================
# route.mk    clock tree, routing, ECO, finish and GDS stages
# =============================================================================

PYTHON_EXE ?= python3

.PHONY: clock-tree route eco finish gds layout final-timing check-final keepout-check diode-check

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

$(eval $(call stamp,clock_tree,flow/clock_tree.tcl flow/clock_top.tcl flow/settings_place.tcl flow/settings_clock.tcl $(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC_ALL)))
$(eval $(call stamp,route,flow/route.tcl flow/clock_top.tcl flow/settings_clock.tcl $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC_ALL)))
$(eval $(call stamp,route_rc,flow/extract.tcl $(LAYOUT_DIR)/5_route.def))
$(eval $(call stamp,eco,flow/eco.tcl flow/antenna_diodes.tcl flow/antenna_ratios.py flow/settings_clock.tcl flow/settings_route.tcl $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route_rc/slow.spef $(LAYOUT_DIR)/5_route_rc/fast.spef $(LAYOUT_SDC_ALL)))
$(eval $(call stamp,eco_rc,flow/extract.tcl $(LAYOUT_DIR)/6_eco.def))
$(eval $(call stamp,eco_again,flow/eco.tcl flow/antenna_diodes.tcl flow/antenna_ratios.py flow/settings_clock.tcl flow/settings_route.tcl $(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco_rc/slow.spef $(LAYOUT_DIR)/6_eco_rc/fast.spef $(LAYOUT_SDC_ALL)))
$(eval $(call stamp,finish,flow/finish.tcl $(LAYOUT_DIR)/6_eco_again.odb))
$(eval $(call stamp,gds,flow/gds.py $(LAYOUT_DIR)/final.def))
$(eval $(call stamp,final_rc,flow/extract.tcl $(LAYOUT_DIR)/final.def))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

STAGE_FIGURES := '^(worst slack|global route|router violations|ECO|Clock )|skew$$'

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/clock_tree.sha256
	$(call run_stage,clock_tree,$(PNR))
	@grep -E $(STAGE_FIGURES) $(LAYOUT_DIR)/clock_tree.log

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def &: $(LAYOUT_DIR)/route.sha256
	$(call run_stage,route,$(PNR))
	@grep -E $(STAGE_FIGURES) $(LAYOUT_DIR)/route.log

# Sign-off's extraction of the routed layout, for the ECO round
$(LAYOUT_DIR)/5_route_rc/slow.spef $(LAYOUT_DIR)/5_route_rc/fast.spef &: $(LAYOUT_DIR)/route_rc.sha256
	@echo "layout: extraction of the routed layout"
	@EXTRACT_DEF=$(LAYOUT_DIR)/5_route.def EXTRACT_DIR=$(LAYOUT_DIR)/5_route_rc $(EXTRACT) flow/extract.tcl \
	  > $(LAYOUT_DIR)/route_rc.log 2>&1 || { tail -20 $(LAYOUT_DIR)/route_rc.log; exit 1; }

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/eco.sha256
	$(call run_stage,eco,$(PNR))
	@grep -E $(STAGE_FIGURES) $(LAYOUT_DIR)/eco.log

# A second round on the extraction of the first, since the nets that the
# first round changed were timed on global routes (run 13: +0.579 ns aimed,
# +0.244 ns once routed)
$(LAYOUT_DIR)/6_eco_rc/slow.spef $(LAYOUT_DIR)/6_eco_rc/fast.spef &: $(LAYOUT_DIR)/eco_rc.sha256
	@echo "layout: extraction after the ECO round"
	@EXTRACT_DEF=$(LAYOUT_DIR)/6_eco.def EXTRACT_DIR=$(LAYOUT_DIR)/6_eco_rc $(EXTRACT) flow/extract.tcl \
	  > $(LAYOUT_DIR)/eco_rc.log 2>&1 || { tail -20 $(LAYOUT_DIR)/eco_rc.log; exit 1; }

$(LAYOUT_DIR)/6_eco_again.odb: $(LAYOUT_DIR)/eco_again.sha256
	@echo "layout: eco again"
	@start=$$(date +%s); \
	ECO_INPUT=$(LAYOUT_DIR)/6_eco.odb ECO_OUTPUT=$@ ECO_PARASITICS=$(LAYOUT_DIR)/6_eco_rc \
	  $(PNR) flow/eco.tcl > $(LAYOUT_DIR)/eco_again.log 2>&1 || { tail -40 $(LAYOUT_DIR)/eco_again.log; exit 1; }; \
	echo "layout: eco again took $$(( $$(date +%s) - start )) s"
	@grep -E $(STAGE_FIGURES) $(LAYOUT_DIR)/eco_again.log

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/finish.sha256
	$(call run_stage,finish,FINISH_INPUT=$(LAYOUT_DIR)/6_eco_again.odb $(PNR))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.sha256
	@echo "layout: gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(LAYOUT_DIR) > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -40 $(LAYOUT_DIR)/gds.log; exit 1; }; \
	echo "layout: gds took $$(( $$(date +%s) - start )) s"
	@grep -E '^(fill|seal|density)' $(LAYOUT_DIR)/gds.log

# Sign-off's extraction of the final layout, and its timing by mode and corner
$(LAYOUT_DIR)/final_rc/slow.spef $(LAYOUT_DIR)/final_rc/typ.spef $(LAYOUT_DIR)/final_rc/fast.spef &: $(LAYOUT_DIR)/final_rc.sha256
	@echo "layout: extraction of the final layout"
	@EXTRACT_DEF=$(LAYOUT_DIR)/final.def EXTRACT_DIR=$(LAYOUT_DIR)/final_rc $(EXTRACT) flow/extract.tcl \
	  > $(LAYOUT_DIR)/final_rc.log 2>&1 || { tail -20 $(LAYOUT_DIR)/final_rc.log; exit 1; }

FINAL_TIMING := $(foreach mode,func shift bist,$(foreach corner,slow fast,$(LAYOUT_DIR)/final_timing/$(mode)_$(corner)))

$(LAYOUT_DIR)/final_timing/%: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_rc/slow.spef flow/corner_timing.tcl $(LAYOUT_SDC_ALL)
	@mkdir -p $(@D)
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TIMING_DB=$(LAYOUT_DIR)/final.odb \
	  SPEF_DIR=$(LAYOUT_DIR)/final_rc TIMING_REPORT=$@ $(PNR) flow/corner_timing.tcl > $@.log 2>&1 \
	  || { grep -E 'FAIL|Error' $@.log || tail -5 $@.log; exit 1; }
	@grep -E '^(timing|class|limits)' $@.log > $@

$(LAYOUT_DIR)/final_timing.rpt: $(FINAL_TIMING)
	@cat $^ > $@
	@grep '^timing' $@

clock-tree: $(LAYOUT_DIR)/4_cts.odb
route:      $(LAYOUT_DIR)/5_route.def
eco:        $(LAYOUT_DIR)/6_eco.odb
finish:     $(LAYOUT_DIR)/final.def
gds:        $(LAYOUT_DIR)/final.gds
final-timing: $(LAYOUT_DIR)/final_timing.rpt
layout:     $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds \
            $(LAYOUT_DIR)/final_timing.rpt

# Floorplan, utilization and scan targets again, on the final layout
check-final: $(LAYOUT_DIR)/final.odb
	@status=0; CHECK_STAGE=final $(PNR) flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_final.log 2>&1 || status=$$?; \
	grep -v '^\[\|^read \|^generated-by' $(LAYOUT_DIR)/check_final.log; \
	exit $$status

# The antenna diode rules of flow/antenna_diodes.tcl on the final layout
diode-check: $(LAYOUT_DIR)/final.odb flow/check_diodes.tcl flow/antenna_diodes.tcl flow/antenna_ratios.py
	@status=0; $(PNR) flow/check_diodes.tcl > $(LAYOUT_DIR)/diode_check.log 2>&1 || status=$$?; \
	grep -E '^(antenna|DIODE)' $(LAYOUT_DIR)/diode_check.log | tee $(LAYOUT_DIR)/diode_check.rpt; \
	grep -q 'DIODE CHECK PASSED' $(LAYOUT_DIR)/diode_check.log && exit $$status || exit 1

# Keep-out of the final GDS, every shape below TopMetal1
keepout-check: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds flow/check_keepout.py
	$(PYTHON_EXE) flow/check_keepout.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds | tee $(LAYOUT_DIR)/keepout.rpt
