# =============================================================================
# settings_power.tcl    power and IR estimate
# =============================================================================

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The placed estimate spreads sign-off's virus window of run 10 (58.5 mW,
# 26.9 mW of it in the SRAMs, nearly all in the four grid macros)
set supply_voltage       1.2
set ir_limit_pct         1.6
set virus_power_mw       58.5
set grid_macro_mw        6.5
set background_macro_mw  0.14
