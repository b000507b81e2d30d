# =============================================================================
# board.sdc    board drivers, loads and derates for every mode
# =============================================================================

# The sending chip drives each input through a 16 mA output pad
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -from_pin c2p -pin pad [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
