# ============================================================================
# gate.mk    gate-level checks of the final netlist in Poppy
# ============================================================================

GATE_DIR     ?= build/gate
GATE_NETLIST ?= build/layout/final.v
GATE_SEED    ?= 1
GATE_TIMEOUT ?= 900
GATE_PERIOD  ?= 9.708
GATE_ARGS    ?=

# Kit cell models in place, and the project's own memory models
PDK_ROOT      ?= /opt/pdk
GATE_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_CELLS    := $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(GATE_KIT)/sg13g2_io/verilog/sg13g2_io.v
GATE_MEMORIES ?= $(wildcard tb/models/*.sv)
GATE_LIBRARY  := $(GATE_CELLS) $(GATE_MEMORIES)

# The netlist has no timescale of its own. Every run starts from X.
GATE_SIM := timeout -k 10 $(GATE_TIMEOUT) \
            poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps --seed $(GATE_SEED)

# The netlist must take exactly as many BIST cycles as the RTL (make bench)
GATE_BIST_CYCLES ?= 51240

GATE_BENCH := rtl/occupancy_pkg.sv model/occupancy_model.sv tb/occupancy_pins.sv \
              tb/occupancy_runner.sv tb/occupancy_tb.sv

.PHONY: gate scan-flush scan-out reset-x bist-gate port-phase-gate link-reset-gate

gate: scan-flush scan-out reset-x bist-gate port-phase-gate link-reset-gate

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

# $(1) check, $(2) top, $(3) testbench files, $(4) plusargs. A missing input
# fails the check instead of leaving it out.
define gate_run
mkdir -p $(GATE_DIR); \
log=$(GATE_DIR)/$(1).log; \
[ -n "$(GATE_MEMORIES)" ] || { echo "$(1) FAIL no memory models"; exit 1; }; \
for file in $(GATE_NETLIST) $(GATE_LIBRARY) $(3); do \
  [ -s $$file ] || { echo "$(1) FAIL missing $$file"; exit 1; }; \
done; \
printf '%s\n' $(GATE_LIBRARY) $(GATE_NETLIST) $(3) > $(GATE_DIR)/$(1).f; \
status=0; \
$(GATE_SIM) -f $(GATE_DIR)/$(1).f --top $(2) $(4) $(GATE_ARGS) > $$log 2>&1 || status=$$?
endef

# $(1) check, $(2) lines the testbench prints, $(3) its pass line, $(4) its
# failure lines. Sets result to the pass line or prints the failure and exits.
# A line that none of the patterns expects, such as a simulator warning,
# fails the check too.
define gate_verdict
stray=$$(grep -v -m 1 -E '$(2)' $$log || true); \
failure=$$(grep -m 1 -E '$(4)' $$log || true); \
result=$$(tail -n 1 $$log | grep -E '$(3)' || true); \
reason=; \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then reason="timed out after $(GATE_TIMEOUT) s"; \
elif [ -n "$$failure" ]; then reason=$$(echo "$$failure" | sed -E "s/^[A-Z]+ FAIL:? //"); \
elif [ $$status -ne 0 ]; then reason="simulator exit $$status: $${stray:-no message}"; \
elif [ -n "$$stray" ]; then reason="unexpected line: $$stray"; \
elif [ -z "$$result" ]; then reason="no pass line"; \
fi; \
[ -z "$$reason" ] || { echo "$(1) FAIL $$reason ($$log)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

# The testbench compares the flush with the count of scan flops here, and a
# plain flop would be on no chain. Spare flops take no place in a chain and
# are left out of the count, also one that an ECO has put to use. Such a
# flop keeps its spare name and is told apart by its connected Q.
scan-flush:
	@scan_cells=$$(grep -E '^\s*sg13g2_sdf[a-z0-9_]* ' $(GATE_NETLIST) 2>/dev/null | grep -c -v -E '^\s*\S+ spare_' || true); \
	spare_flops=$$(grep -c -E '^\s*sg13g2_sdf[a-z0-9_]* spare_' $(GATE_NETLIST) 2>/dev/null || true); \
	spare_used=$$(awk '/^[ \t]*sg13g2_sdf[a-z0-9_]* spare_/ { spare = 1; text = "" } \
	  spare { text = text $$0 } spare && /\);/ { used += text ~ /\.Q\(/; spare = 0 } \
	  END { print used + 0 }' $(GATE_NETLIST) 2>/dev/null || true); \
	plain_flops=$$(grep -c -E '^\s*sg13g2_dfrbpq?_[0-9]+ ' $(GATE_NETLIST) 2>/dev/null || true); \
	$(call gate_run,scan-flush,scan_flush_tb,tb/gate/scan_flush_tb.sv,+scan_cells=$${scan_cells:-0}); \
	$(call gate_verdict,scan-flush,^FLUSH ,^FLUSH PASS chains [0-9]+/[0-9]+/[0-9]+/[0-9]+$$,^FLUSH FAIL); \
	[ "$${plain_flops:-0}" -eq 0 ] || { echo "scan-flush FAIL $$plain_flops flops without scan ($$log)"; exit 1; }; \
	echo "scan-flush PASS $${result#FLUSH PASS }, $$scan_cells scan flops, $${spare_flops:-0} spare flops left out, $${spare_used:-0} of them in use"

# ----------------------------------------------------------------------------
# Scan outputs by mode
# ----------------------------------------------------------------------------

# The chains' last flops are traced back from the scan output pads of the
# netlist under test, so that the testbench holds no instance names
SCAN_TAILS := $(GATE_DIR)/scan_out_tails.sv

scan-out:
	@mkdir -p $(GATE_DIR); \
	[ -s $(GATE_NETLIST) ] || { echo "scan-out FAIL missing $(GATE_NETLIST)"; exit 1; }; \
	python3 tb/gate/scan_tails.py $(GATE_NETLIST) $(SCAN_TAILS) $(GATE_LIBRARY) > $(GATE_DIR)/scan-out-tails.log 2>&1 || \
	  { echo "scan-out FAIL $$(tail -n 1 $(GATE_DIR)/scan-out-tails.log | sed -E 's/^TAILS FAIL //') ($(GATE_DIR)/scan-out-tails.log)"; exit 1; }; \
	$(call gate_run,scan-out,scan_out_tb,$(SCAN_TAILS) tb/gate/scan_out_tb.sv,); \
	grep -E '^SCANOUT (FAIL )?[a-z]+( pass)?: ' $$log || true; \
	$(call gate_verdict,scan-out,^SCANOUT ,^SCANOUT PASS func [0-9]+ bist [0-9]+ shift [0-9]+ capture [0-9]+ cycles$$,^SCANOUT FAIL); \
	chains=$$(sed -n 's/^SCANOUT shift pass: .*, chains \([0-9/]*\)$$/\1/p' $$log); \
	echo "scan-out PASS low in func and bist, last flops seen in shift and capture, chains $$chains, $${result#SCANOUT PASS }"

# ----------------------------------------------------------------------------
# Outputs after reset
# ----------------------------------------------------------------------------

reset-x:
	@$(call gate_run,reset-x,reset_x_tb,tb/gate/reset_x_tb.sv,); \
	$(call gate_verdict,reset-x,^RESETX ,^RESETX PASS [0-9]+ cycles checked$$,^RESETX FAIL); \
	echo "reset-x PASS out_clk out_valid out_data bist_done bist_fail known, $${result#RESETX PASS }"

# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------

# The RTL testbench runs unchanged, with the netlist in place of the RTL
bist-gate:
	@$(call gate_run,bist-gate,occupancy_tb,$(GATE_BENCH),+test=bist +period_ns=$(GATE_PERIOD)); \
	$(call gate_verdict,bist-gate,^(FIGURE [a-z_]+ [0-9.]+|test bist: .*|BENCH PASS)$$,^BENCH PASS$$,BENCH FAIL); \
	cycles=$$(sed -n 's/^FIGURE bist_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	[ "$$cycles" = "$(GATE_BIST_CYCLES)" ] || \
	  { echo "bist-gate FAIL $${cycles:-no} BIST cycles, the RTL takes $(GATE_BIST_CYCLES) ($$log)"; exit 1; }; \
	echo "bist-gate PASS BENCH PASS, $$cycles BIST cycles"

# ----------------------------------------------------------------------------
# Report port through the BIST
# ----------------------------------------------------------------------------

# The port phase wrapper of the RTL runs (make port-phase) on the netlist
port-phase-gate:
	@$(call gate_run,port-phase-gate,port_phase_tb,$(GATE_BENCH) tests/cases/port_phase_tb.sv,+test=bist +period_ns=$(GATE_PERIOD)); \
	$(call gate_verdict,port-phase-gate,^(FIGURE [a-z_]+ [0-9.]+|test bist: .*|BENCH PASS|PORT .*)$$,^PORT held [1-9][0-9]* BIST cycles. [1-9][0-9]* changes ,^PORT FAIL|BENCH FAIL); \
	grep -q '^BENCH PASS$$' $$log || { echo "port-phase-gate FAIL no BENCH PASS ($$log)"; exit 1; }; \
	echo "port-phase-gate PASS $${result#PORT }"

# ----------------------------------------------------------------------------
# Packets lost in a link reset
# ----------------------------------------------------------------------------

# The RTL testbench's link reset test on the netlist, where the reset
# synchronizers and the link FIFO of the layout decide which packets a reset
# loses. A run that checks no report fails.
link-reset-gate:
	@$(call gate_run,link-reset-gate,occupancy_tb,$(GATE_BENCH),+test=link_reset +period_ns=$(GATE_PERIOD)); \
	$(call gate_verdict,link-reset-gate,^(FIGURE [a-z_]+ [0-9.]+|link_reset [^:]*: .*: pass|test link_reset: .*|BENCH PASS)$$,^BENCH PASS$$,BENCH FAIL|^link_reset .*: FAIL$$); \
	reports=$$(sed -n 's/^test link_reset: \([0-9][0-9]*\) reports checked$$/\1/p' $$log); \
	[ "$${reports:-0}" -gt 0 ] || { echo "link-reset-gate FAIL no reports checked ($$log)"; exit 1; }; \
	echo "link-reset-gate PASS BENCH PASS, $$(grep -c '^link_reset .*: pass$$' $$log || true) reset cases, $$reports reports checked"
