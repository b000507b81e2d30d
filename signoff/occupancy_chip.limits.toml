# =============================================================================
# occupancy_chip.limits.toml    specification limits of the chip
# =============================================================================

kind  = "block"
kit   = "ihp-sg13g2"

# Ceiling on synthesized logic cells: twice the 32,000-cell plan
cells = 64000

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Core clock, 103 MHz in functional and memory BIST modes
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "bist"]
period_ns      = 9.708
uncertainty_ns = [0.05, 0.3]

# Scan shift, 25 MHz on the core clock pin
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# Forwarded link clock, asynchronous to the core clock
[[timing.clock]]
name           = ["link_clk"]
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# Forwarded output clock, core clock divided by four
[[timing.clock]]
name           = ["out_clk"]
modes          = ["func", "bist"]
period_ns      = 38.832
uncertainty_ns = [0.05, 0.3]

# Any other clock keeps the core clock's uncertainty
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.3]

# -----------------------------------------------------------------------------
# Pad timing, all against the clock at its pin
# -----------------------------------------------------------------------------

# Link inputs, 4.5 ns after the forwarded link clock
[[timing.port]]
name     = ["link_*"]
modes    = ["func", "bist"]
input_ns = [0.0, 4.5]
against  = "pin"

# Output port, 17 ns before the forwarded output clock
[[timing.port]]
name      = ["out_*"]
modes     = ["func", "bist"]
output_ns = [0.0, 17.0]
against   = "pin"
load_ff   = 5000.0

# Scan shift, 16 ns at every pin
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
against   = "pin"
load_ff   = 5000.0

# Board load on every output
[[timing.port]]
name    = ["*"]
load_ff = 5000.0

# -----------------------------------------------------------------------------
# Power, routing and fill
# -----------------------------------------------------------------------------

# IR drop is judged on the power-virus run. The limit is 2% at 1.25 times
# that power, and a static drop scales with current, so 2% / 1.25 = 1.6% here.
[power]
workload = "test=virus"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal2"

[decks]
density = true

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Sustained workload: pixels accepted per microsecond of pixel words,
# headers and gaps left out, printed as 'FIGURE pixels_per_us N'.
# The link delivers 100, and one lost pixel a line reads 99.7.
[[goal]]
figure = "bench_pixels_per_us"
min    = 99.9

# Outline fixed at RTL freeze: a 3,137.40 um square die, which gives 52%
# utilization of the core rows left by macros, halos and keep-out
[[goal]]
figure = "die_area_um2"
max    = 9843300
