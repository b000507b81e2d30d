# =============================================================================
# layout.mk    floorplan, scan and placement stages
# =============================================================================

ifeq ($(origin PNR),undefined)
include tools/layout.mk
endif

LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),build/synth/occupancy_chip.v)
LAYOUT_SDC     ?= constraints/func.sdc
LAYOUT_SDC_ALL ?= $(wildcard $(dir $(LAYOUT_SDC))*.sdc)

export LAYOUT_DIR
export NETLIST := $(LAYOUT_NETLIST)
export SDC     := $(LAYOUT_SDC)

# Every stage reads these, and its stamp adds the stage settings it sources
LAYOUT_COMMON := flow/settings.tcl tools/layout.mk tools/layout_hooks.tcl

.PHONY: floorplan scan spares grid place ir picture check-floorplan layout-clean FORCE

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
define stamp
$(LAYOUT_DIR)/$(1).sha256: $(2) $(LAYOUT_COMMON) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(LAYOUT_COMMON) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Stage name, its inputs
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/settings_floorplan.tcl flow/outline.tcl $(LAYOUT_NETLIST)))
$(eval $(call stamp,scan_swap,flow/scan_swap.tcl $(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call stamp,power_grid,flow/power_grid.tcl $(LAYOUT_DIR)/2_scan.odb))
$(eval $(call stamp,global_place,flow/global_place.tcl flow/settings_floorplan.tcl flow/settings_place.tcl $(LAYOUT_DIR)/2_grid.odb $(LAYOUT_SDC_ALL)))
$(eval $(call stamp,scan_stitch,flow/scan_stitch.tcl flow/settings_place.tcl $(LAYOUT_DIR)/3_global.odb))
$(eval $(call stamp,spare_cells,flow/spare_cells.tcl flow/settings_place.tcl $(LAYOUT_DIR)/3_stitch.odb))
$(eval $(call stamp,detail_place,flow/detail_place.tcl $(LAYOUT_DIR)/3_spare.odb $(LAYOUT_SDC_ALL)))
$(eval $(call stamp,ir_estimate,flow/ir_estimate.tcl flow/settings_power.tcl $(LAYOUT_DIR)/3_place.odb))
$(eval $(call stamp,picture,flow/picture.tcl $(LAYOUT_DIR)/3_place.def))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

define run_stage
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(2) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -40 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha256
	$(call run_stage,floorplan,$(PNR))

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/scan_swap.sha256
	$(call run_stage,scan_swap,$(PNR))

$(LAYOUT_DIR)/2_grid.odb: $(LAYOUT_DIR)/power_grid.sha256
	$(call run_stage,power_grid,$(PNR))

$(LAYOUT_DIR)/3_global.odb: $(LAYOUT_DIR)/global_place.sha256
	$(call run_stage,global_place,$(PNR))

$(LAYOUT_DIR)/3_stitch.odb: $(LAYOUT_DIR)/scan_stitch.sha256
	$(call run_stage,scan_stitch,$(PNR))

$(LAYOUT_DIR)/3_spare.odb: $(LAYOUT_DIR)/spare_cells.sha256
	$(call run_stage,spare_cells,$(PNR))
	@grep -E '^Spare (groups|cells)' $(LAYOUT_DIR)/spare_cells.log

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v &: $(LAYOUT_DIR)/detail_place.sha256
	$(call run_stage,detail_place,$(PNR))
	@grep -E '^worst slack|^tns' $(LAYOUT_DIR)/detail_place.log

$(LAYOUT_DIR)/ir_estimate.rpt: $(LAYOUT_DIR)/ir_estimate.sha256
	$(call run_stage,ir_estimate,$(PNR))
	@grep -E '^(IR|Macro power|Logic power)' $(LAYOUT_DIR)/ir_estimate.log | tee $@

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/picture.sha256
	$(call run_stage,picture,$(PICTURE))

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan:      $(LAYOUT_DIR)/2_scan.odb
spares:    $(LAYOUT_DIR)/3_spare.odb
grid:      $(LAYOUT_DIR)/2_grid.odb
place:     $(LAYOUT_DIR)/3_place.def
ir:        $(LAYOUT_DIR)/ir_estimate.rpt
picture:   $(LAYOUT_DIR)/3_place.png

# Always runs, on the database or on CHECK_DEF when that is given
check-floorplan: $(LAYOUT_DIR)/3_place.odb
	@status=0; $(PNR) flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1 || status=$$?; \
	grep -v '^\[\|^read \|^generated-by' $(LAYOUT_DIR)/check_floorplan.log; \
	exit $$status

layout-clean:
	rm -rf $(LAYOUT_DIR)

# -----------------------------------------------------------------------------
# Outline from the measured cell area
# -----------------------------------------------------------------------------

OUTLINE_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: outline-check outline-predict

# The committed channel heights are what the derivation gives
outline-check:
	python3 flow/outline.py --lef-dir $(OUTLINE_LEFS) --check flow/outline.tcl

# Final utilization predicted from this build's placement
outline-predict: check-floorplan
	@placed=$$(awk '/^cell area \(um2\)/ {print $$4}' $(LAYOUT_DIR)/check_floorplan.log); \
	test -n "$$placed" || { echo "no cell area in $(LAYOUT_DIR)/check_floorplan.log"; exit 1; }; \
	python3 flow/outline.py --lef-dir $(OUTLINE_LEFS) --placed $$placed

# -----------------------------------------------------------------------------
# Placed timing by mode
# -----------------------------------------------------------------------------

TIMING_MODES := func shift bist

$(foreach mode,$(TIMING_MODES),$(eval $(call stamp,timing_$(mode),flow/mode_timing.tcl $(LAYOUT_DIR)/3_place.odb constraints/$(mode).sdc $(LAYOUT_SDC_ALL))))

$(LAYOUT_DIR)/timing_%.rpt: $(LAYOUT_DIR)/timing_%.sha256
	@echo "layout: placed timing, mode $*"
	@MODE=$* $(PNR) flow/mode_timing.tcl > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	@grep -E '^worst slack|^tns' $@.log | sed 's/^/$* /' | tee $@

.PHONY: mode-timing
mode-timing: $(foreach mode,$(TIMING_MODES),$(LAYOUT_DIR)/timing_$(mode).rpt)

# -----------------------------------------------------------------------------
# README picture, generated from the placement picture and committed
# -----------------------------------------------------------------------------

doc/placement.png: $(LAYOUT_DIR)/3_place.png
	convert $< -resize 640x640 -strip -colors 64 PNG8:$@
include flow/route.mk

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(PICTURE) flow/picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1

doc/layout.png: $(LAYOUT_DIR)/final.png
	convert $< -resize 640x640 -strip -colors 64 PNG8:$@

# The clock's top level over the floorplan
$(LAYOUT_DIR)/clock_top.png: $(LAYOUT_DIR)/final.def flow/clock_picture.tcl
	CLOCK_PICTURE_DEF=$< CLOCK_PICTURE=$@ $(PICTURE) flow/clock_picture.tcl > $(LAYOUT_DIR)/clock_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/clock_picture.log; exit 1; }

doc/clock_top.png: $(LAYOUT_DIR)/clock_top.png
	convert $< -resize 960x960 -strip -colors 64 PNG8:$@

# -----------------------------------------------------------------------------
# Own sign-off scripts on the final layout
# -----------------------------------------------------------------------------

SKEW_RUNS := func-slow func-fast shift-slow shift-fast bist-slow bist-fast

$(LAYOUT_DIR)/skew_%.rpt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_rc/slow.spef flow/clock_skew.tcl
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) SPEF_DIR=$(LAYOUT_DIR)/final_rc \
	  $(PNR) flow/clock_skew.tcl > $@.log 2>&1 || { grep -E '^skew|^  |FAIL' $@.log; exit 1; }
	@grep -E '^skew' $@.log | tee $@

.PHONY: clock-skew
clock-skew: $(foreach run,$(SKEW_RUNS),$(LAYOUT_DIR)/skew_$(run).rpt)

# The same on the routed layout before the ECO rounds, whose diodes and
# bridges come after the tree was balanced and may not raise the skew
$(LAYOUT_DIR)/route_skew_%.rpt: $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route_rc/slow.spef flow/clock_skew.tcl
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) SKEW_DB=$(LAYOUT_DIR)/5_route.odb \
	  SPEF_DIR=$(LAYOUT_DIR)/5_route_rc $(PNR) flow/clock_skew.tcl > $@.log 2>&1 || { grep -E '^skew|^  |FAIL' $@.log; exit 1; }
	@grep -E '^skew' $@.log > $@

.PHONY: eco-skew-check
eco-skew-check: $(foreach run,$(SKEW_RUNS),$(LAYOUT_DIR)/route_skew_$(run).rpt $(LAYOUT_DIR)/skew_$(run).rpt) flow/compare_skew.py
	python3 flow/compare_skew.py $(foreach run,$(SKEW_RUNS),$(LAYOUT_DIR)/route_skew_$(run).rpt $(LAYOUT_DIR)/skew_$(run).rpt) \
	  | tee $(LAYOUT_DIR)/eco_skew.rpt

$(LAYOUT_DIR)/clock_segments.rpt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_rc/slow.spef flow/clock_segments.tcl
	@SEGMENTS_DB=$(LAYOUT_DIR)/final.odb SPEF_DIR=$(LAYOUT_DIR)/final_rc LAYOUT_DIR=$(LAYOUT_DIR) \
	  $(PNR) flow/clock_segments.tcl > $@.log 2>&1 || { grep -E '^segments|FAIL' $@.log; exit 1; }
	@grep -E '^segments' $@.log | tee $@

.PHONY: clock-segments
clock-segments: $(LAYOUT_DIR)/clock_segments.rpt

# Arrival at each segment of the clock's top level and below each tap
$(LAYOUT_DIR)/clock_top.rpt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_rc/slow.spef flow/clock_top_report.tcl \
                             flow/clock_top.tcl flow/settings_clock.tcl
	@CLOCK_DB=$(LAYOUT_DIR)/final.odb SPEF_DIR=$(LAYOUT_DIR)/final_rc LAYOUT_DIR=$(LAYOUT_DIR) \
	  $(PNR) flow/clock_top_report.tcl > $@.log 2>&1 || { grep -E 'FAIL|rror' $@.log; exit 1; }
	@grep -E '^(clock top run|segment|tap|core_clk)' $@.log > $@
	@grep -E '^(segment|core_clk)' $@

.PHONY: clock-top
clock-top: $(LAYOUT_DIR)/clock_top.rpt

# Latency budget of the clock by segment, from the Liberty and the floorplan
CLOCK_BUDGET := python3 flow/clock_budget.py \
  --cells $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --pads $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  --core-width 2351.04 --core-height 2347.38 --ribs 7 --taps-per-rib 7 --tap-cell sg13g2_buf_8 --leaf-cell sg13g2_buf_4 \
  --leaf-levels 5 --tap-sinks 192 --tap-span 600 --delay-step 0.125

.PHONY: doc-clock-budget clock-budget-check
doc-clock-budget:
	$(CLOCK_BUDGET) --out doc/clock_budget.txt

clock-budget-check:
	@mkdir -p build
	$(CLOCK_BUDGET) --out build/clock_budget.txt > /dev/null
	cmp doc/clock_budget.txt build/clock_budget.txt

.PHONY: topmetal2-spacing
topmetal2-spacing: $(LAYOUT_DIR)/final.gds flow/check_topmetal2.py
	$(PYTHON_EXE) flow/check_topmetal2.py $(LAYOUT_DIR)/final.gds | tee $(LAYOUT_DIR)/topmetal2.rpt
