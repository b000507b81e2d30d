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
# Straps at rail ends
# =============================================================================

# A Metal1 rail is fed only from the stacks under the TopMetal1 straps of its
# net, so the piece past the last stack is a dead end. Where a dead end is
# longer than end_reach, a strap of the rail's net is added beside the end
# and the grid is built again. 13 um of rail (3.1 ohm/um) under the densest
# 10 um of cells (80 uA) drops 3.2 mV. End straps are narrow, because the
# stack under each one takes Metal2 to Metal5 tracks along the whole core.
set end_reach  [expr {round(13.0 * $dbu)}]
set end_width  [expr {round(2.0 * $dbu)}]

# pdngen drops a strap that comes within 3.28 um of another one, twice the
# TopMetal1 spacing, and says nothing, so end straps keep 3.5 um
set end_gap    [expr {round(3.5 * $dbu)}]

proc grid_spans {net layer kind} {
  set spans {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getWireShapeType] eq $kind} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -unique $spans]
}

# Vias from Metal1 up, the feed points of the rails
proc grid_stacks {net} {
  set spans {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      set via [expr {$via ne "NULL" ? $via : [$box getTechVia]}]
      if {[[$via getBottomLayer] getName] eq "Metal1"} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -unique $spans]
}

# Rail from low to high, length to its nearest stack from one end
proc dead_end {straps low high side} {
  set length [expr {$high - $low}]
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$strap_high <= $low || $strap_low >= $high} {
      continue
    }
    if {$side eq "west"} {
      set length [expr {min($length, max(0, $strap_low - $low))}]
    } else {
      set length [expr {min($length, max(0, $high - $strap_high))}]
    }
  }
  return $length
}

proc rail_ends {} {
  set ends {}
  foreach net {VDD VSS} {
    foreach rail [grid_spans $net Metal1 FOLLOWPIN] {
      lassign $rail low high
      foreach side {west east} {
        lappend ends [list [dead_end $::straps($net) $low $high $side] $net $low $high $side]
      }
    }
  }
  return [lsort -integer -decreasing -index 0 $ends]
}

foreach net {VDD VSS} {
  set straps($net) [grid_spans $net TopMetal1 STRIPE]
}

# Longest ends first. A new strap lies on the rail by at least half its
# width, keeps end_gap from every strap, and ends inside the core, since
# pdngen counts the offset to the strap's centre but checks it as its start.
set last_left [expr {[$core xMax] - 3 * $end_width / 2}]
set end_straps {}
foreach end [rail_ends] {
  lassign $end length net low high side
  if {[dead_end $straps($net) $low $high $side] <= $end_reach} {
    continue
  }
  set candidates [list $low [expr {$high - $end_width}] $last_left]
  foreach strap [concat $straps(VDD) $straps(VSS)] {
    lassign $strap strap_low strap_high
    lappend candidates [expr {$strap_high + $end_gap}] [expr {$strap_low - $end_gap - $end_width}]
  }
  set best {}
  foreach left $candidates {
    set right [expr {$left + $end_width}]
    if {$left < [$core xMin] || $left > $last_left} {
      continue
    }
    if {min($right, $high) - max($left, $low) < $end_width / 2} {
      continue
    }
    set clear 1
    foreach strap [concat $straps(VDD) $straps(VSS)] {
      lassign $strap strap_low strap_high
      if {$left < $strap_high + $end_gap && $right > $strap_low - $end_gap} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    set reach [expr {$side eq "west" ? max(0, $left - $low) : max(0, $high - $right)}]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $left $reach]
    }
  }
  if {$best eq "" || [lindex $best 1] > $end_reach} {
    error [format "no room for a %s strap within %.2f um of the %s end of the rail from %.2f to %.2f um" \
      $net [expr {double($end_reach) / $dbu}] $side [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  }
  lassign $best left reach
  lappend straps($net) [list $left [expr {$left + $end_width}]]
  set centre [expr {$left + $end_width / 2}]
  lappend end_straps [list $net [expr {double($centre - [$core xMin]) / $dbu}]]
  puts [format "End strap %s at %.2f um for the %s end of %.2f to %.2f um, dead end %.2f to %.2f um" \
    $net [expr {double($centre) / $dbu}] $side [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] \
    [expr {double($length) / $dbu}] [expr {double($reach) / $dbu}]]
}

pdngen -ripup
foreach strap $end_straps {
  lassign $strap net offset
  add_pdn_stripe -grid core -layer TopMetal1 -width [expr {double($end_width) / $dbu}] -pitch $strap_pitch \
    -offset $offset -number_of_straps 1 -nets $net -extend_to_core_ring
}
pdngen

# Every rail end of the built grid must lie within reach of a via
foreach net {VDD VSS} {
  set straps($net) [grid_stacks $net]
}
set longest [lindex [rail_ends] 0]
puts [format "End straps %d, longest dead end to a via %.2f um (%s %s end of %.2f to %.2f um)" [llength $end_straps] \
  [expr {double([lindex $longest 0]) / $dbu}] [lindex $longest 1] [lindex $longest 4] \
  [expr {double([lindex $longest 2]) / $dbu}] [expr {double([lindex $longest 3]) / $dbu}]]
if {[lindex $longest 0] > $end_reach} {
  error "a [lindex $longest 1] rail end lies more than [expr {double($end_reach) / $dbu}] um from its nearest via"
}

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
