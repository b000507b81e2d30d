# =============================================================================
# power_grid.tcl    core ring, straps, rails and macro grids
# =============================================================================

source flow/settings.tcl

read_libraries $slow_libs
read_db $layout_dir/2_scan.odb

set block [ord::get_db_block]

# =============================================================================
# Supply nets
# =============================================================================

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Strap positions count from the core corner
set core       [$block getCoreArea]
set dbu        [$block getDbUnitsPerMicron]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Grid bank column and the two hot bands, from the placed grid macros
set grid_left  $core_width
set south_top  0.0
set north_low  $core_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $grid_master} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin] - [$core xMin]) / $dbu}]
  set top  [expr {double([$box yMax] - [$core yMin]) / $dbu}]
  set grid_left [expr {min($grid_left, $left)}]
  if {[regexp {u_height_b} [$inst getName]]} {
    set south_top $top
  }
  if {[regexp {u_count_b} [$inst getName]]} {
    set north_low $top
  }
}

set strap_pitch     120.0
set vertical_width  6.0
set horizontal_width 4.8

define_pdn_grid -name core -voltage_domains CORE

# Ring lines keep 5 um apart (TM2.bR)
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
  -spacings {5.0 5.0} -core_offsets {10.0} -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width $vertical_width \
  -pitch $strap_pitch -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $horizontal_width \
  -pitch $strap_pitch -offset 30.0 -extend_to_core_ring

# Extra straps between the regular ones over the grid bank and the north band
set extra_offset [expr {ceil(($grid_left - 60.0) / $strap_pitch) * $strap_pitch + 60.0}]
set extra_count  [expr {int(($core_width - $extra_offset) / $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $vertical_width \
  -pitch $strap_pitch -offset $extra_offset -number_of_straps $extra_count \
  -extend_to_core_ring

set extra_count [expr {int(($south_top - 60.0) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $horizontal_width \
  -pitch $strap_pitch -offset 60.0 -number_of_straps $extra_count \
  -extend_to_core_ring
set extra_offset [expr {ceil(($north_low - 60.0) / $strap_pitch) * $strap_pitch + 60.0}]
set extra_count  [expr {int(($core_height - $extra_offset) / $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $horizontal_width \
  -pitch $strap_pitch -offset $extra_offset -number_of_straps $extra_count \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# =============================================================================
# Macro grids
# =============================================================================

# Metal5 straps cross the Metal4 supply pins of every SRAM
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# =============================================================================
# Wide line spacing
# =============================================================================

# TopMetal2 signal wires keep 5 um from grid lines wider than 2.5 um that run
# over 50 um (TM2.bR): ring, straps and pad connections get a blocked band
# along each long side
set wide_layer [[ord::get_db_tech] findLayer TopMetal2]
set wide_width [expr {round(2.5 * $dbu)}]
set wide_run   [expr {round(50.0 * $dbu)}]
set wide_space [expr {round(5.0 * $dbu)}]
set bands 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne [$wide_layer getName]} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set width  [expr {min($x2 - $x1, $y2 - $y1)}]
      set length [expr {max($x2 - $x1, $y2 - $y1)}]
      if {$width <= $wide_width || $length <= $wide_run} {
        continue
      }
      if {$x2 - $x1 >= $y2 - $y1} {
        odb::dbObstruction_create $block $wide_layer $x1 [expr {$y1 - $wide_space}] $x2 $y1
        odb::dbObstruction_create $block $wide_layer $x1 $y2 $x2 [expr {$y2 + $wide_space}]
      } else {
        odb::dbObstruction_create $block $wide_layer [expr {$x1 - $wide_space}] $y1 $x1 $y2
        odb::dbObstruction_create $block $wide_layer $x2 $y1 [expr {$x2 + $wide_space}] $y2
      }
      incr bands 2
    }
  }
}
puts "TopMetal2 bands $bands"

write_db $layout_dir/2_grid.odb
