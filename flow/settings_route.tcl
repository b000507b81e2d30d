# =============================================================================
# settings_route.tcl    timing repair after routing
# =============================================================================

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The routed round times sign-off's own extraction. Setup aims at 0.9 ns in
# every path group, over release 1.2's +0.836 ns that this release is to
# hold, and hold keeps the specification's 50 ps plus 10 ps for the wires
# that the round routes again.
set eco_setup_margin  0.9
set eco_hold_margin   0.06
