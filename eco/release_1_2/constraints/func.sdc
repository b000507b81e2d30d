# =============================================================================
# func.sdc    constraints of the functional mode
# =============================================================================

# Functional mode holds scan off
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low outside scan
set_case_analysis 0 [get_ports scan_en]
# The BIST stays idle in functional mode
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] mission.sdc]
