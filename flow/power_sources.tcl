# =============================================================================
# power_sources.tcl    supply feed points for the sign-off configuration
# =============================================================================

# Prints the [power] sources lines of the sign-off configuration: for each
# core supply pad the nearest point of its net's ring, and for each I/O
# supply pad the centre of its own supply pin.

source flow/settings.tcl

read_db $layout_dir/final.odb
set block [ord::get_db_block]

# core supply, nearest ring point to each pad
foreach net_name {VDD VSS} pattern {u_pad_vdd_* u_pad_vss_*} {
  set rings {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
        continue
      }
      lappend rings [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }

  set points {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance 1e18
    foreach ring $rings {
      lassign $ring layer x0 y0 x1 y1
      set ring_x [expr {min(max($pad_x, $x0), $x1)}]
      set ring_y [expr {min(max($pad_y, $y0), $y1)}]
      set distance [expr {hypot($pad_x - $ring_x, $pad_y - $ring_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [format {["%s", %.2f, %.2f]} $layer [expr {$ring_x / 1000.0}] [expr {$ring_y / 1000.0}]]
      }
    }
    if {$best eq ""} {
      error "no ring of $net_name near [$inst getName]"
    }
    lappend points $best
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}

# I/O supply, centre of each pad's own pin
foreach net_name {IOVDD IOVSS} pin_name {iovdd iovss} pattern {u_pad_iovdd_* u_pad_iovss_*} {
  set points {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set box [[$inst findITerm $pin_name] getBBox]
    lappend points [format {["TopMetal2", %.2f, %.2f]} \
      [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  if {[llength $points] == 0} {
    error "no $net_name pad found"
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
