# =============================================================================
# bist.sdc    constraints of the memory BIST mode
# =============================================================================

# The BIST runs with scan off
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low outside scan
set_case_analysis 0 [get_ports scan_en]
# bist_en stays high for the whole test
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] mission.sdc]
