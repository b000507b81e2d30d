# =============================================================================
# mission.sdc    clocks and pins shared by func and bist
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period 9.708
set link_period 10.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]

# out_clk leaves its divider register through a pad
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 4 \
    [get_ports out_clk]

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Link inputs
# -----------------------------------------------------------------------------

# link_rst_n takes the link budget too, and is bounded as a reset below
set link_inputs [get_ports {link_valid link_data[*] link_rst_n}]
set_input_delay -clock link_clk -max 4.5 $link_inputs
set_input_delay -clock link_clk -min 0.0 $link_inputs

# -----------------------------------------------------------------------------
# Report output
# -----------------------------------------------------------------------------

set report_outputs [get_ports {out_valid out_data[*]}]
set_output_delay -clock out_clk -max 17.0 $report_outputs
set_output_delay -clock out_clk -min 0.0  $report_outputs

# Data leaves on the core edge one cycle after out_clk rises and is captured
# on the next rising out_clk, three core cycles later. The testbench asserts
# this relation at the pins.
set_multicycle_path 3 -setup -start -from [get_clocks core_clk] -to $report_outputs
# Hold moves back with setup to the same out_clk edge, a zero-cycle check.
set_multicycle_path 2 -hold -start -from [get_clocks core_clk] -to $report_outputs

# -----------------------------------------------------------------------------
# Test and status pins
# -----------------------------------------------------------------------------

# Outside shift scan_en holds every scan flop on its D input, so the scan
# inputs are unread. They get the bound of an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold relation while the scan inputs are unread
set_false_path -hold -from [get_ports {scan_in[*]}]

# Scan outputs show the last flop of each chain and are read only in shift.
# They get the bound of an asynchronous output.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold relation while the scan outputs are unread
set_false_path -hold -to [get_ports {scan_out[*]}]

# The BIST flags change once a test and are polled by the tester, so they
# get the bound of an asynchronous output.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
# No hold relation for polled flags
set_false_path -hold -to [get_ports {bist_done bist_fail}]

# -----------------------------------------------------------------------------
# Reset pins
# -----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through the reset
# synchronizers. Their paths there are bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# An asynchronous reset has no hold relation with either clock.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# -----------------------------------------------------------------------------
# Link FIFO crossing
# -----------------------------------------------------------------------------

# The Gray write pointer, overflow count and reset flag enter the core domain
# through synchronizers, and the FIFO words behind them. Each path is bounded
# by one core period.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks link_clk] -to [get_clocks core_clk]
# The Gray read pointer and the BIST hold go back to the link domain under
# the same bound.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks link_clk]
# A synchronizer has no hold relation to the other clock.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# Nor to its own clock on the way back.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# -----------------------------------------------------------------------------
# Board and margins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] board.sdc]
