# =============================================================================
# shift.sdc    constraints of scan shift and capture
# =============================================================================

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------

# Scan mode puts the link domain on core_clk and bypasses the reset
# synchronizers. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]
# The BIST stays idle during scan
set_case_analysis 0 [get_ports bist_en]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Tester pins
# -----------------------------------------------------------------------------

set tester_inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay  -clock core_clk -max 16.0 $tester_inputs
set_input_delay  -clock core_clk -min 0.0  $tester_inputs
set_output_delay -clock core_clk -max 16.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0  [all_outputs]

# -----------------------------------------------------------------------------
# Board and margins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] board.sdc]
