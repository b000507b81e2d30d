# =============================================================================
# global_place.tcl    first global placement, timing driven
# =============================================================================

source flow/settings.tcl
source flow/settings_floorplan.tcl
source flow/settings_place.tcl

read_libraries $slow_libs
read_db $layout_dir/2_grid.odb
read_sdc $sdc_file

set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal4
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_IOPad*}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set halo_dbu [expr {int(round($halo * $dbu))}]

# =============================================================================
# Floorplan regions from the placed macros
# =============================================================================

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(\d+)\D*u_macro$} $name -> index] && [regexp {u_store} $name]} {
    set store($index) [$inst getBBox]
  }
  foreach unit {u_height_a u_count_a u_height_b u_count_b} {
    if {[regexp "${unit}\[./\]u_macro$" $name]} {
      set grid($unit) [$inst getBBox]
    }
  }
}

# Low-activity logic goes behind the background stores and east of row R5
set strip_right [expr {[$store(1) xMax]}]
set strips [list \
  [list [$core xMin] [$core yMin] $strip_right [expr {[$store(0) yMin] - $halo_dbu}]] \
  [list [$core xMin] [expr {[$store(2) yMax] + $halo_dbu}] $strip_right [expr {[$store(4) yMin] - $halo_dbu}]] \
  [list [$core xMin] [expr {[$store(6) yMax] + $halo_dbu}] $strip_right [expr {[$store(8) yMin] - $halo_dbu}]] \
  [list [expr {[$store(9) xMax] + $halo_dbu}] [expr {[$grid(u_count_b) yMax] + $halo_dbu}] \
    [$core xMax] [expr {[$core yMax] - int(round($keepout_size * $dbu))}]]]

set region [odb::dbRegion_create $block low_activity]
$region setRegionType INCLUSIVE
foreach box $strips {
  odb::dbBox_create $region {*}$box
}
set group [odb::dbGroup_create $region low_activity]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./](u_memory_bist|u_configuration_registers)[./]} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "Low-activity cells  $members"

# Link domain at the west end of channel C2
# Every register and clock gate on the link clock stays beside the link
# clock mux. In scan shift the link tree hangs below one core tap, so its
# depth adds to the skew over registers, and one register left among the
# core's logic or at a far pad drags the whole tree late. Other cells stay
# out of the region, so it is only as long as these cells need.
set link_nets [list [[[$block findInst u_core.u_clock_reset.u_link_clock_mux.u_cell] findITerm X] getNet]]
set link_cells {}
for {set index 0} {$index < [llength $link_nets]} {incr index} {
  foreach iterm [[lindex $link_nets $index] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend link_nets [[$inst findITerm GCLK] getNet]
    }
    lappend link_cells $inst
  }
}

set link_area 0
foreach inst $link_cells {
  set master [$inst getMaster]
  set link_area [expr {$link_area + [$master getWidth] * double([$master getHeight])}]
}
set link_bottom [expr {[$store(4) yMax] + $halo_dbu}]
set link_top    [expr {[$store(6) yMin] - $halo_dbu}]
set link_length [expr {int(ceil($link_area / $link_density / ($link_top - $link_bottom)))}]

set link_region [odb::dbRegion_create $block link_domain]
$link_region setRegionType INCLUSIVE
odb::dbBox_create $link_region [$core xMin] $link_bottom [expr {[$core xMin] + $link_length}] $link_top
set link_group [odb::dbGroup_create $link_region link_domain]
foreach inst $link_cells {
  $link_group addInst $inst
}
puts [format "Link domain cells  %d, %.0f um2, region %.1f um long" [llength $link_cells] \
  [expr {$link_area / $dbu / $dbu}] [expr {double($link_length) / $dbu}]]

# Output stage at the east end of channel C1, by the east pads
# The registers that drive the output port's pads stand beside them, so
# that out_clk and the data leave the core together and the pins follow
# the core clock closely, wherever the placer puts the rest of the port.
# The region keeps to the middle of the channel, since the rows along its
# edges serve the pins of the grid macros. Other cells stay out of it.
set output_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_out_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm c2p] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "output stage: pad [$inst getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[$driver findITerm CLK] eq "NULL"} {
      error "output stage: pad [$inst getName] is driven by [$driver getName] ($master), not a register"
    }
    lappend output_cells $driver
    break
  }
}
set output_middle [expr {([$grid(u_height_a) yMax] + [$grid(u_count_a) yMin]) / 2}]
set output_half   [expr {int(round($output_stage_height / 2 * $dbu))}]
set output_length [expr {int(round($output_stage_length * $dbu))}]
set output_region [odb::dbRegion_create $block output_stage]
$output_region setRegionType INCLUSIVE
odb::dbBox_create $output_region [expr {[$core xMax] - $output_length}] [expr {$output_middle - $output_half}] \
  [$core xMax] [expr {$output_middle + $output_half}]
set output_group [odb::dbGroup_create $output_region output_stage]
foreach inst $output_cells {
  $output_group addInst $inst
}
puts [format "Output stage registers  %d, region %.1f x %.1f um" [llength $output_cells] $output_stage_length \
  $output_stage_height]

# Soft blockages where the channels meet the spine
set spine_left  [expr {[$store(1) xMax] + $halo_dbu}]
set spine_right [expr {[$grid(u_height_a) xMin] - $halo_dbu}]
set mouth_half  [expr {int(round($mouth_height / 2 * $dbu))}]
foreach {below above} {u_height_a u_count_a u_height_b u_count_b} {
  set middle [expr {([$grid($below) yMax] + [$grid($above) yMin]) / 2}]
  set blockage [odb::dbBlockage_create $block $spine_left [expr {$middle - $mouth_half}] \
    $spine_right [expr {$middle + $mouth_half}]]
  $blockage setSoft
}

# =============================================================================
# Placement
# =============================================================================

# Scan nets are rebuilt after this placement, so they get no buffers here
foreach name {scan_data_low} {
  [$block findNet $name] setDoNotTouch 1
}
[[[$block findInst u_pad_scan_en] findITerm p2c] getNet] setDoNotTouch 1

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $layout_dir/3_global.odb
