# =============================================================================
# handoff.tcl    abstract, timing model, parasitics and constraints views
# =============================================================================

source flow/settings.tcl

set step     [setting_from_env HANDOFF_STEP   lef]
set corner   [setting_from_env HANDOFF_CORNER slow]
set mode     [setting_from_env HANDOFF_MODE   func]
set input_db [setting_from_env HANDOFF_DB     $layout_dir/final.odb]
set output   [setting_from_env HANDOFF_OUTPUT ""]

if {$step ni {lef sdc model} || $output eq ""} {
  puts "HANDOFF FAIL: step '$step' with output '$output'"
  exit 1
}

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------

array set corner_libs [list slow $slow_libs typ $typical_libs fast $fast_libs]
array set corner_names {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
if {![info exists corner_libs($corner)]} {
  puts "HANDOFF FAIL: unknown corner $corner"
  exit 1
}

read_libraries $corner_libs($corner)
read_db $input_db

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Every layer in use is blocked over the die, since the chip is placed whole
# and only its pads are connected
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  set lef [open $output]
  set lef_text [read $lef]
  close $lef
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string first "PIN $name\n" $lef_text] < 0} {
      puts "HANDOFF FAIL: abstract has no pin $name"
      exit 1
    }
  }
  regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $lef_text -> width height
  puts "abstract $width x $height um, [regexp -all {\n  PIN } $lef_text] pins"
}

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

set sdc_dir [setting_from_env HANDOFF_SDC_DIR [file dirname $sdc_file]]
set ::clock_tree_built 1

if {$step eq "sdc"} {
  read_sdc $sdc_dir/$mode.sdc
  if {[llength [all_clocks]] == 0} {
    puts "HANDOFF FAIL: mode $mode defines no clock"
    exit 1
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $output
  puts "constraints of mode $mode, clocks [lmap clock [all_clocks] {get_name $clock}]"
}

# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------

if {$step eq "model"} {
  set spef_file [setting_from_env HANDOFF_SPEF ""]
  if {![file exists $spef_file]} {
    puts "HANDOFF FAIL: no parasitics at '$spef_file'"
    exit 1
  }
  read_sdc $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  write_timing_model -library_name occupancy_chip_$corner_names($corner) \
    -cell_name $top_module $output
}

# -----------------------------------------------------------------------------
# Arcs of the model
# -----------------------------------------------------------------------------

# Every arc is written twice, and the copy with an sdf_cond holds the early
# times, so the late copy gives the first table value listed here.
if {$step eq "model"} {
  set model [open $output]
  lassign {"" - - 0 0} pin related type early seen
  array set direction {}
  array set arcs {}
  while {[gets $model line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arcs($pin) {}
      continue
    }
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      lassign {- - 0 0} related type early seen
      continue
    }
    if {$pin ne ""} {
      regexp {^\s*direction : (\w+)} $line -> direction($pin)
    }
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    if {[string match "*sdf_cond*" $line]} {
      set early 1
    }
    if {!$seen && [regexp {values\("([-0-9.eE]+)} $line -> value]} {
      set seen 1
      if {!$early} {
        lappend arcs($pin) "$type/$related $value"
      }
    }
  }
  close $model

  foreach pin [lsort [array names arcs]] {
    puts [format "model %-14s %-7s %s" $pin $direction($pin) [join $arcs($pin) ", "]]
  }

  # Link inputs, report outputs and clocks need their arcs
  set expected {
    {link_valid link_rst_n link_data[*]}  setup_rising/link_clk
    {out_valid out_data[*] out_clk}        rising_edge/core_clk
    core_clk                               minimum_period/core_clk
    link_clk                               minimum_period/link_clk
  }
  set missing 0
  foreach {ports arc} $expected {
    foreach port [get_ports $ports] {
      set name [get_full_name $port]
      if {![info exists arcs($name)] || [lsearch -glob $arcs($name) "$arc *"] < 0} {
        puts "HANDOFF FAIL: model has no $arc arc at $name"
        set missing 1
      }
    }
  }
  if {$missing} {
    file delete $output
    exit 1
  }
  set arc_count 0
  foreach pin [array names arcs] {
    incr arc_count [llength $arcs($pin)]
  }
  puts "model [array size arcs] pins, $arc_count arcs"
}

if {![file exists $output] || [file size $output] == 0} {
  puts "HANDOFF FAIL: $step wrote no $output"
  exit 1
}
puts "handoff $step wrote $output ([file size $output] bytes)"
