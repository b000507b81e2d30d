# ============================================================================
# activity.mk    gate-level simulator runs for switching activity
# ============================================================================

ACTIVITY_THREADS := 4

# File list, top module; the netlist starts from X and runs without timing
ACTIVITY_SIM = poppy sim -f $(1) --top $(2) --threads $(ACTIVITY_THREADS) -nospecify

# File list, top module, SDF file and the scope that it times. The SDF
# carries typical values beside minimum and maximum, and typ: picks them;
# without them every delay selected is empty and the run is zero-delay
# again. Timing checks only report, so the first stage of a synchronizer
# keeps its value and the bench still passes.
ACTIVITY_SIM_TIMED = poppy sim -f $(1) --top $(2) --threads $(ACTIVITY_THREADS) -sdf typ:$(4)=$(3)
