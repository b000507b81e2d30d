# =============================================================================
# settings.tcl    floorplan numbers and library paths
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs and outputs
# -----------------------------------------------------------------------------

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Options that only the place-and-route tool in use takes
source [setting_from_env LAYOUT_HOOKS tools/layout_hooks.tcl]

set layout_dir  [setting_from_env LAYOUT_DIR  build/layout]
set netlist     [setting_from_env NETLIST     build/synth/occupancy_chip.v]
set sdc_file    [setting_from_env SDC         constraints/func.sdc]
set top_module  occupancy_chip

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Sign-off reads the platform's technology LEF, so the DEF must name its via rules
set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lef   $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef    $kit/sg13g2_io/lef/sg13g2_io.lef

# The kit's I/O library has no bond pad, and the flow's platform data for
# the kit carries one of 70 x 70 um
set bond_pad_master bondpad_70x70
set bond_pad_lef    $platform/lef/$bond_pad_master.lef

set background_master  RM_IHPSG13_1P_1024x64_c2_bm_bist
set grid_master        RM_IHPSG13_2P_1024x32_c2_bm_bist
set macro_lefs [list \
  $kit/sg13g2_sram/lef/$background_master.lef \
  $kit/sg13g2_sram/lef/$grid_master.lef]

# Sign-off times the cells with the flow platform's Liberty for the kit, so
# the layout stages read the same files. The SRAMs have no fast view at
# -40 C, so their -55 C one stands in.
set cell_libs  $platform/lib
set sram_libs  $kit/sg13g2_sram/lib

set slow_libs [list \
  $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_libs/${background_master}_slow_1p08V_125C.lib \
  $sram_libs/${grid_master}_slow_1p08V_125C.lib]

set typical_libs [list \
  $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_libs/${background_master}_typ_1p20V_25C.lib \
  $sram_libs/${grid_master}_typ_1p20V_25C.lib]

set fast_libs [list \
  $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_libs/${background_master}_fast_1p32V_m55C.lib \
  $sram_libs/${grid_master}_fast_1p32V_m55C.lib]

proc read_libraries {libs} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::pad_lef
  read_lef $::bond_pad_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# Supply pins of cells, SRAMs and pads
proc connect_supplies {} {
  add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD   -pin_pattern {^VDD!$}
  add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VDD   -pin_pattern {^vdd$}
  add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS   -pin_pattern {^VSS!$}
  add_global_connection -net VSS   -pin_pattern {^vss$}
  add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
  global_connect
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Sign-off extracts once with the kit's rules and the kit's via resistance
# per cut, and scales the capacitance by 1.12 for the slow corner (maximum
# RC) and by 0.88 for the fast one (minimum RC). The flow does the same, so
# that its repair sees sign-off's wires.
set rc_rules       $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_rc      {slow 1.12 fast 0.88 typ 1.0}

# The platform's wire values stop at Metal5. The top metals, which carry the
# clock's top level, get theirs from the technology LEF: sheet resistance
# over the default width, area and edge capacitance (kOhm and pF per um).
proc top_metal_rc {} {
  set_layer_rc -layer TopMetal1 -resistance [expr {0.021 / 1.64 / 1000.0}] \
    -capacitance [expr {5.64e-6 * 1.64 + 2 * 5.08e-5}]
  set_layer_rc -layer TopMetal2 -resistance [expr {0.0145 / 2.0 / 1000.0}] \
    -capacitance [expr {3.23e-6 * 2.0 + 2 * 4.18e-5}]
}

proc extract_corners {spef_dir corners} {
  file mkdir $spef_dir
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::via_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef_dir/nominal.spef

  set input [open $spef_dir/nominal.spef]
  set nominal [read $input]
  close $input
  foreach corner $corners {
    set scale [dict get $::corner_rc $corner]
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    if {$scaled eq $nominal && $scale != 1.0} {
      error "extract_corners: no C_UNIT line in $spef_dir/nominal.spef"
    }
    set output [open $spef_dir/$corner.spef w]
    puts -nonewline $output $scaled
    close $output
  }
}

# -----------------------------------------------------------------------------
# Floorplan (um)
# -----------------------------------------------------------------------------

# Core width follows from the macro columns and the spine, core height from
# the macro rows and the two channels, die side from the pad ring. The
# channel heights come from the measured cell area (flow/outline.py).
set halo             10.0
set spine_width      86.59
set band_height      60.0
set keepout_size     300.0
set ring_margin      60.0
set pad_length       180.0
set pad_width        80.0
set seal_and_bond    140.0
set bond_pad_size    70.0
set supply_pad_gap   10.0

set site_name        CoreSite
set site_width       0.48
set row_height       3.78

set signal_layers    Metal1-TopMetal2

source flow/outline.tcl

# Macro rows from the south and the way their pin edges face
set row_facing {1 up 2 down 3 up 4 down 5 up}
set grid_rows  {u_height_a 1 u_count_a 2 u_height_b 3 u_count_b 4}

# Edges of the signal pads, by port name
set pad_edges {
  w {link_clk link_rst_n link_valid link_data}
  e {out_clk out_valid out_data}
  s {core_clk core_rst_n scan_mode scan_en scan_in scan_out bist_en bist_done bist_fail}
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density       0.62
set mouth_height        50.0
set scan_chain_count    4
set scan_buffer         sg13g2_buf_4
set scan_fanout         8

# Spare cells (plan, section on spare cells). Every logic cell lies within
# the reach, counted along x and y, of a group.
set spare_reach         300.0
set spare_bin           30.0
set spare_row_width     36.0
set spare_tie_fanout    8
set spare_group {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_inv_1     2
  sg13g2_and2_1    2
  sg13g2_mux2_1    1
  sg13g2_a21oi_1   1
  sg13g2_xor2_1    1
  sg13g2_buf_2     1
  sg13g2_buf_4     1
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Gates whose registers span more than the gate span (half the perimeter of
# their box) are copied by region, each region within the region span and of
# at least the region sinks on average (plan, section on the clock tree)
set clock_gate_master   sg13g2_slgcp_1
set clock_gate_span     1000.0
set clock_region_span   500.0
set clock_region_sinks  16
set clock_trunk_sinks   1000

# Top level of the core clock (plan, section on the clock distribution):
# root, ribs and taps of the strongest buffer. Regions are cut at the median
# until each holds at most the tap sinks within the tap span, and a region
# of fewer than the least joins its nearest neighbour.
set clock_top_pad      u_pad_core_clk
set clock_top_buffer   sg13g2_buf_16
set clock_top_fanout   8
set clock_tap_sinks    128
set clock_tap_least    24
set clock_tap_span     600.0
set clock_tap_gap      30.0

# Balance of the taps. A buffer of two into a tap cell's input adds 0.10 to
# 0.15 ns at the slow corner, since it also slows the tap cell's input edge.
# The first round counts with the upper value, so that no tap is pushed
# past the latest, and later rounds with the delay measured in the one before.
set clock_delay_cell     sg13g2_buf_2
set clock_delay_step     0.125
set clock_balance_rounds 4

# SRAM clock pins lead the flops that capture their read data by this much,
# within the plan's 0.35 ns skew over flops and macro pins
set clock_macro_lead     0.10

# Clock nets that reach no register or macro pin, the top level among them,
# take the top metals, where a 2.35 mm net has about 30 ohm. Rules of double
# spacing lengthened the builder's earlier trees (run 16), so none is used.
set clock_layers         TopMetal1-TopMetal2
set clock_ndr            0
set clock_ndr_layers     Metal2:TopMetal2
set clock_branch_spacing *2
set clock_trunk_width    *2

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The routed round times sign-off's own extraction. Setup aims at 0.9 ns in
# every path group, over release 1.2's +0.836 ns that this release is to
# hold, and hold keeps the specification's 50 ps plus 10 ps for the wires
# that the round routes again.
set eco_setup_margin  0.9
set eco_hold_margin   0.06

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
