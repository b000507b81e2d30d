# ============================================================================
# activity.mk    gate-level simulator runs for switching activity
# ============================================================================

ACTIVITY_THREADS := 4

# File list, top module; the netlist starts from X and runs without timing
ACTIVITY_SIM = poppy sim -f $(1) --top $(2) --threads $(ACTIVITY_THREADS) -nospecify
