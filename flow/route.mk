# =============================================================================
# route.mk    clock tree, routing, ECO, finish and GDS stages
# =============================================================================

PYTHON_EXE ?= python3

.PHONY: clock-tree route eco finish gds layout check-final keepout-check

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

$(eval $(call stamp,clock_tree,flow/clock_tree.tcl $(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC_ALL)))
$(eval $(call stamp,route,flow/route.tcl $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC_ALL)))
$(eval $(call stamp,eco,flow/eco.tcl $(LAYOUT_DIR)/5_route.odb $(LAYOUT_SDC_ALL)))
$(eval $(call stamp,finish,flow/finish.tcl $(LAYOUT_DIR)/6_eco.odb))
$(eval $(call stamp,gds,flow/gds.py $(LAYOUT_DIR)/final.def))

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

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/eco.sha256
	$(call run_stage,eco,$(PNR))
	@grep -E $(STAGE_FIGURES) $(LAYOUT_DIR)/eco.log

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/finish.sha256
	$(call run_stage,finish,$(PNR))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.sha256
	@echo "layout: gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(LAYOUT_DIR) > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -40 $(LAYOUT_DIR)/gds.log; exit 1; }; \
	echo "layout: gds took $$(( $$(date +%s) - start )) s"
	@grep -E '^(fill|seal|density)' $(LAYOUT_DIR)/gds.log

clock-tree: $(LAYOUT_DIR)/4_cts.odb
route:      $(LAYOUT_DIR)/5_route.def
eco:        $(LAYOUT_DIR)/6_eco.odb
finish:     $(LAYOUT_DIR)/final.def
gds:        $(LAYOUT_DIR)/final.gds
layout:     $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds

# Floorplan, utilization and scan targets again, on the final layout
check-final: $(LAYOUT_DIR)/final.odb
	@status=0; CHECK_STAGE=final $(PNR) flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_final.log 2>&1 || status=$$?; \
	grep -v '^\[\|^read \|^generated-by' $(LAYOUT_DIR)/check_final.log; \
	exit $$status

# Keep-out of the final GDS, every shape below TopMetal1
keepout-check: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds flow/check_keepout.py
	$(PYTHON_EXE) flow/check_keepout.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds | tee $(LAYOUT_DIR)/keepout.rpt
