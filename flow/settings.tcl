# =============================================================================
# settings.tcl    paths, libraries and extraction of every stage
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
# Rows and layers
# -----------------------------------------------------------------------------

set site_name        CoreSite
set site_width       0.48
set row_height       3.78

set signal_layers    Metal1-TopMetal2
