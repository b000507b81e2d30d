# =============================================================================
# clock_top.tcl    top level of the core clock, built from the floorplan
# =============================================================================

# The core clock's top level is a spine and ribs (plan, section on the clock
# distribution). The pad feeds one root cell at the south end of the spine;
# the root drives one net up the spine on the top metals, which carries the
# rib cells; each rib cell drives one net along its band, which
# carries the tap cells; each tap cell sits at the centre of one region of
# sinks and is the root of that region's leaf tree, which the tree builder
# makes. On the top metals a net of 2.4 mm has about 30 ohm and its wire
# delay is a few ps, so every load of a net sees its edge at the same time:
# one root, one rib and one tap cell on every way.
#
# Sourced by clock_tree.tcl after the clock gates are copied by region.
# Needs: block, dbu, clock_top_* and clock_tap_* settings.

proc clock_top_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc clock_top_span {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Bands: the centres of the gaps between macro rows, column by column, of
# at least the tap gap; centres closer than that are one band
proc clock_top_bands {points} {
  set columns [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      dict lappend columns [$box xMin] [list [$box yMin] [$box yMax]]
    }
  }
  set core [$::block getCoreArea]
  set least [expr {int(round($::clock_tap_gap * $::dbu))}]
  set centres {}
  dict for {column rows} $columns {
    set edge [$core yMin]
    foreach row [lsort -integer -index 0 $rows] {
      if {[lindex $row 0] - $edge >= $least} {
        lappend centres [expr {($edge + [lindex $row 0]) / 2}]
      }
      set edge [expr {max($edge, [lindex $row 1])}]
    }
    if {[$core yMax] - $edge >= $least} {
      lappend centres [expr {($edge + [$core yMax]) / 2}]
    }
  }
  set bands {}
  foreach centre [lsort -integer $centres] {
    if {[llength $bands] && $centre - [lindex $bands end] < $least} {
      continue
    }
    lappend bands $centre
  }
  set ::clock_top_band_ys $bands
  puts "Clock bands at [lmap band $bands {format %.0f [expr {double($band) / $::dbu}]}] um"
  set groups [lrepeat [llength $bands] {}]
  foreach point $points {
    set best 0
    set best_distance inf
    set index 0
    foreach band $bands {
      set distance [expr {abs([lindex $point 2] - $band)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lset groups $best [concat [lindex $groups $best] [list $point]]
  }
  return [lmap group $groups {if {[llength $group]} {set group} else continue}]
}

# Sinks of a region, each pin counted with the registers and macro pins
# below it
proc clock_top_weight {points} {
  set weight 0
  foreach point $points {
    incr weight [lindex $point 3]
  }
  return $weight
}

proc clock_top_bisect {points span_dbu} {
  if {[llength $points] < 2 || ([clock_top_weight $points] <= $::clock_tap_sinks &&
                                 [clock_top_span $points] <= $span_dbu)} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[clock_top_weight $sorted] / 2}]
  set count 0
  set cut 0
  foreach point [lrange $sorted 0 end-1] {
    incr count [lindex $point 3]
    incr cut
    if {$count >= $half} {
      break
    }
  }
  concat [clock_top_bisect [lrange $sorted 0 [expr {$cut - 1}]] $span_dbu] \
    [clock_top_bisect [lrange $sorted $cut end] $span_dbu]
}

# Boxes on TopMetal2 that signal wires must keep clear of: the grid's
# lines and the bands beside the wide ones
proc clock_top_blocked {} {
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set boxes {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Nearest height to y, in steps of a row, where TopMetal2 is free over the
# cell, so that its pins reach the top metals without a detour. The router
# took run 20's rib beside a strap down to Metal5 for 3.2 mm.
proc clock_top_clear_y {x y} {
  if {![info exists ::clock_top_blocked_boxes]} {
    set ::clock_top_blocked_boxes [clock_top_blocked]
  }
  set clear [expr {int(round(6.0 * $::dbu))}]
  set step  [expr {int(round($::row_height * $::dbu))}]
  for {set offset 0} {$offset <= 16} {incr offset} {
    foreach sign {1 -1} {
      set candidate [expr {$y + $sign * $offset * $step}]
      set free 1
      foreach box $::clock_top_blocked_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 - $clear && $x <= $x2 + $clear && $candidate + $clear > $y1 && $candidate - $clear < $y2} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return $y
}

# Cell at a place: the nearest legal site is found by detailed placement
proc clock_top_cell {name x y {cell ""}} {
  set y [clock_top_clear_y $x $y]
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $::clock_top_buffer : $cell}]]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  connect_supplies_of $inst
  return $inst
}

proc connect_supplies_of {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "VDD"} {
      $iterm connect [$::block findNet VDD]
    } elseif {$pin eq "VSS"} {
      $iterm connect [$::block findNet VSS]
    }
  }
}

proc clock_top_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock top: net [$net getName] has no driver"
}

# A net is named after its driver with _clock, since a netlist may not give
# a cell and a net one name
proc clock_top_net {name driver} {
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  return $net
}

proc clock_top_build {} {
  set block $::block
  set dbu $::dbu
  set pad [$block findInst $::clock_top_pad]
  set pad_pin [$pad findITerm p2c]
  set pad_net [$pad_pin getNet]

  # Sinks of the pad net: flop and macro clock pins, clock gate copies, the
  # link clock multiplexer and the spare flops. The link clock multiplexer
  # times only scan shift through this input; it gets a tap of its own,
  # outside the regions, so that no leaf tree is balanced against the link
  # clock.
  set points {}
  set mux_pins {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm getInst] eq $pad || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[regexp {^sg13g2_mux2_} [[[$iterm getInst] getMaster] getName]]} {
      lappend mux_pins [list $iterm $x $y 1]
      continue
    }
    set inst [$iterm getInst]
    set weight 1
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      set weight [llength [clock_top_sinks_below [[$inst findITerm GCLK] getNet]]]
    }
    lappend points [list $iterm $x $y [expr {max($weight, 1)}]]
  }
  set sink_count [llength $points]

  # Regions never span a macro row: the sinks are first taken to the band
  # between macro rows nearest their height, and each band is then cut at
  # the median, across its longer side, until each region holds at most the
  # tap sinks within the tap span
  set span_dbu [expr {int(round($::clock_tap_span * $dbu))}]
  set regions {}
  foreach band [clock_top_bands $points] {
    lappend regions {*}[clock_top_bisect $band $span_dbu]
  }

  # A region of fewer than the tap's least sinks joins the nearest region,
  # so that every leaf tree has the same number of levels
  while {1} {
    set regions [lsort -command {apply {{a b} {expr {[clock_top_weight $a] - [clock_top_weight $b]}}}} $regions]
    set small [lindex $regions 0]
    if {[clock_top_weight $small] >= $::clock_tap_least || [llength $regions] < 2} {
      break
    }
    lassign [clock_top_centre $small] sx sy
    set best -1
    set best_distance inf
    for {set index 1} {$index < [llength $regions]} {incr index} {
      lassign [clock_top_centre [lindex $regions $index]] rx ry
      set distance [expr {abs($rx - $sx) + abs($ry - $sy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
    }
    lset regions $best [concat [lindex $regions $best] $small]
    set regions [lrange $regions 1 end]
  }
  set widest [tcl::mathfunc::max {*}[lmap region $regions {clock_top_span $region}]]
  set largest [tcl::mathfunc::max {*}[lmap region $regions {clock_top_weight $region}]]

  # Spine: between the east edge of the background macros and the west edge
  # of the grid macros
  set core [$block getCoreArea]
  set west -1
  set east inf
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::background_master} {
      set west [expr {max($west, [[$inst getBBox] xMax])}]
    } elseif {$master eq $::grid_master} {
      set east [expr {min($east, [[$inst getBBox] xMin])}]
    }
  }
  if {$west < 0 || $east == inf} {
    error "clock top: no spine between the macro columns"
  }
  set spine_x [expr {($west + $east) / 2}]

  # Taps at the region centres, held to the region's sinks: the sink nearest
  # the centre gives the place, so a tap never lands on a macro
  set taps {}
  set index 0
  foreach region $regions {
    lassign [clock_top_centre $region] cx cy
    set best {}
    set best_distance inf
    foreach point $region {
      set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [lrange $point 1 2]
      }
    }
    lappend taps [list $index {*}$best $region]
    incr index
  }

  # Ribs: taps in order of height, cut into as few ribs of equal counts as
  # the fanout limit allows, so that the root drives every rib and each rib
  # the taps of one band of the floorplan. The link multiplexer's tap takes
  # its place by height too. Its rib then runs beside it, since in scan
  # shift every link flop is that far behind its tap.
  foreach mux $mux_pins {
    lassign $mux iterm mx my
    lappend taps [list link $mx $my [list $mux]]
  }
  set taps [lsort -integer -index 2 $taps]
  set parts [expr {int(ceil(double([llength $taps]) / $::clock_top_fanout))}]
  if {$parts > $::clock_top_fanout} {
    error "clock top: [llength $taps] taps, over two levels of the fanout limit"
  }
  set ribs {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $taps] / $parts}]
    set last  [expr {($part + 1) * [llength $taps] / $parts - 1}]
    lappend ribs [lsort -integer -index 1 [lrange $taps $first $last]]
  }

  # Root at the south end of the spine, beside the pad. A root at the
  # middle, fed over 1.2 mm of trunk by the pad alone, saw a 0.97 ns edge,
  # and a trunk cell would add a level to every way.
  # Each rib runs along the band nearest its taps' mean height, clear of
  # the macros. Run 20's rib over a macro row was pushed down to Metal5.
  set rib_ys {}
  foreach rib $ribs {
    set sum_y 0
    foreach tap $rib {
      incr sum_y [lindex $tap 2]
    }
    set mean_y [expr {$sum_y / [llength $rib]}]
    set best $mean_y
    set best_distance inf
    foreach band $::clock_top_band_ys {
      if {abs($band - $mean_y) < $best_distance} {
        set best_distance [expr {abs($band - $mean_y)}]
        set best $band
      }
    }
    lappend rib_ys $best
  }
  set root_y [expr {[$core yMin] + int(round(2.0 * $::row_height * $dbu))}]
  if {[llength $ribs] > $::clock_top_fanout} {
    error "clock top: [llength $ribs] ribs, over the fanout limit"
  }
  set root [clock_top_cell clock_top_root $spine_x $root_y]
  [$root findITerm A] connect $pad_net
  set root_net [clock_top_net clock_top_root $root]
  set top_nets [list [$pad_net getName] clock_top_root_clock]

  # Rib cells that share a band stand the rib pitch apart along the spine,
  # centred on the band, so that their edges draw current from different
  # stretches of the grid.
  set rib_cell_ys {}
  set rib_index 0
  foreach rib_y $rib_ys {
    set sharing [llength [lsearch -all -exact $rib_ys $rib_y]]
    set ordinal [llength [lsearch -all -exact [lrange $rib_ys 0 [expr {$rib_index - 1}]] $rib_y]]
    lappend rib_cell_ys [expr {$rib_y + int(round(($ordinal - ($sharing - 1) / 2.0) * $::clock_rib_pitch * $dbu))}]
    incr rib_index
  }

  set tap_nets {}
  set rib_index 0
  foreach rib $ribs rib_y $rib_ys rib_cell_y $rib_cell_ys {
    set rib_cell [clock_top_cell clock_top_rib_$rib_index $spine_x $rib_cell_y]
    [$rib_cell findITerm A] connect $root_net
    set rib_net [clock_top_net clock_top_rib_$rib_index $rib_cell]
    lappend top_nets clock_top_rib_${rib_index}_clock
    foreach tap $rib {
      lassign $tap tap_index x y region
      set tap_cell [clock_top_cell clock_top_tap_$tap_index $x $y $::clock_tap_buffer]
      [$tap_cell findITerm A] connect $rib_net
      set tap_net [clock_top_net clock_top_tap_$tap_index $tap_cell]
      foreach point $region {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $tap_net
      }
      if {[string is integer $tap_index]} {
        lappend tap_nets $tap_net
      }
      puts [format "Clock tap %4s  rib %d  %4d pins %4d sinks over %4.0f um at %7.1f %7.1f" $tap_index \
        $rib_index [llength $region] [clock_top_weight $region] [expr {double([clock_top_span $region]) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts [format "Clock rib %d  %d taps at y %7.1f, cell at y %7.1f" $rib_index [llength $rib] \
      [expr {double($rib_y) / $dbu}] [expr {double([lindex [$rib_cell getLocation] 1]) / $dbu}]]
    incr rib_index
  }
  puts [format "Clock top  %d sinks, %d taps (widest %.0f um, largest %d sinks), %d ribs" $sink_count \
    [llength $tap_nets] [expr {double($widest) / $dbu}] $largest [llength $ribs]]
  return [list $top_nets $tap_nets]
}

# Nets that get a leaf tree: every tap net and every net of the clock network
# below it or below the link clock pad, behind gates and multiplexers
proc clock_leaf_nets {roots} {
  set found {}
  set seen [dict create]
  set frontier $roots
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set has_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set has_sinks 1
      if {[$master getType] eq "BLOCK" || [regexp {^sg13g2_(s?df|dll)} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
    if {$has_sinks} {
      lappend found $net
    }
  }
  return $found
}

# Register and macro clock pins below a net, through the tree's buffers,
# inverters, clock gates and multiplexers
proc clock_top_sinks_below {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || [regexp {^sg13g2_(s?df|dll)} [$master getName]]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $found
}

# Mean arrival of the rising clock at the sinks of each tap, slow corner
proc clock_top_tap_arrivals {tap_cells} {
  set result {}
  foreach cell $tap_cells {
    set total 0.0
    set count 0
    foreach name [clock_top_sinks_below [[$cell findITerm X] getNet]] {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "clock top: no arrival at $name"
      }
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$count == 0} {
      error "clock top: tap [$cell getName] has no sinks"
    }
    lappend result [list $cell [expr {$total / $count}] $count]
  }
  return $result
}

# Balance of the taps once the leaf trees stand. The leaf trees differ in
# depth with their sinks and clock gates, so a tap whose sinks see the edge
# earlier than the latest tap's gets delay cells in front of it, as many as
# the difference holds the cell's delay, in rounds measured again each time.
proc clock_top_balance {tap_cells {parasitics -placement}} {
  set master $::clock_delay_cell
  set step $::clock_delay_step

  set rounds $::clock_balance_rounds
  estimate_parasitics $parasitics
  set arrivals [clock_top_tap_arrivals $tap_cells]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set targets [dict create]
  foreach entry $arrivals {
    dict set targets [[lindex $entry 0] getName] $latest
  }

  # Cells are added short of the target, never past it, since a tap pushed
  # past the latest would raise every other; the cell's delay is measured
  # again after each round
  set before [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
      estimate_parasitics $parasitics
    }
    set measured {}
    set added 0
    foreach entry [clock_top_tap_arrivals $tap_cells] {
      lassign $entry cell mean count
      set name [$cell getName]
      if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_mean old_cells
        if {$old_cells > 0} {
          lappend measured [expr {($mean - $old_mean) / $old_cells}]
        }
      }
      set cells [expr {int(floor(([dict get $targets $name] - $mean) / $step + 0.2))}]
      set cells [expr {max($cells, 0)}]
      dict set before $name [list $mean $cells]
      for {set index 0} {$index < $cells} {incr index} {
        lassign [[$cell findITerm A] getAvgXY] found x y
        insert_buffer -buffer_cell $master -load_pins [get_pins "$name/A"] \
          -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
          -buffer_name clock_top_delay -net_name clock_top_delay_clock
        incr added
      }
    }
    if {[llength $measured]} {
      set measured [lsort -real $measured]
      set step [expr {max(0.02, [lindex $measured [expr {[llength $measured] / 2}]])}]
    }
    puts [format "Clock balance round %d  target %.3f ns, %d delay cells, cell delay %.3f ns" \
      $round $latest $added $step]
    if {$added == 0} {
      break
    }
    detailed_placement
  }
  estimate_parasitics $parasitics
  set arrivals [clock_top_tap_arrivals $tap_cells]
  foreach entry $arrivals {
    lassign $entry cell mean count
    puts [format "Clock tap mean %-24s %.3f ns over %d sinks" [$cell getName] $mean $count]
  }
  puts [format "Clock balance  tap means %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]] \
    [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]]
}

# SRAM clock pins lead the registers of their tap by the given number of
# tree cells: each pin moves up the leaf tree to the first net that many
# cells above its own and of the same polarity, never past a clock gate or
# the tap, and stays on its leaf where that net has no room under the fanout
# limit. Run 20's first release run broke the limit when the room was not
# counted, and its release moved such pins further up, which took the skew
# over flops and macro pins to 0.717 ns. Cells left with no load are removed.
proc clock_top_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc clock_top_macro_lead {cells} {
  set moved 0
  set removed 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set target $net
      set passed 0
      set inverted 0
      set current $net
      while {1} {
        set driver [clock_top_driver $current]
        set master [[$driver getMaster] getName]
        if {[string match clock_top_* [$driver getName]] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
          break
        }
        set current [[$driver findITerm A] getNet]
        incr passed
        set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        if {!$inverted && $passed >= $cells} {
          if {[clock_top_loads $current] < $::clock_top_fanout} {
            set target $current
          }
          break
        }
      }
      if {$target ne $net} {
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
    }
  }

  # Tree cells that drive nothing now
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master] || [string match clock_top_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  puts "Clock macro lead  $moved macro clock pins moved up $cells cells, $removed cells removed"
}

# A macro clock pin that leads the registers of its tap by more than the
# bound, at the slow corner on the placement estimate, gets delay cells in
# front of it, one at a time and measured again, until it is within the
# bound. Where the leaf tree is shallow, one cell above the leaf is the
# tap's own net, and the builder fills the nets below to the fanout limit,
# so no later net has room. The pins of one macro on one net share their
# cells.
proc clock_top_macro_lead_of {pins} {
  set iterm [lindex $pins 0]
  set tap {}
  set current [$iterm getNet]
  while {1} {
    set driver [clock_top_driver $current]
    if {[regexp {^clock_top_tap_[0-9]+$} [$driver getName]]} {
      set tap $driver
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] && ![string match clock_top_* [$driver getName]]} {
      return {}
    }
    set current [[$driver findITerm A] getNet]
  }
  set total 0.0
  set count 0
  foreach name [clock_top_sinks_below [[$tap findITerm X] getNet]] {
    if {[[[$::block findInst [file dirname $name]] getMaster] getType] eq "BLOCK"} {
      continue
    }
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  set earliest inf
  foreach pin $pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set earliest [expr {min($earliest, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return [expr {$total / $count - $earliest}]
}

proc clock_top_macro_bound {most most_cells} {
  set groups [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        dict lappend groups "[$inst getName] [$net getName]" $iterm
      }
    }
  }
  set added 0
  dict for {key pins} $groups {
    estimate_parasitics -placement
    set lead [clock_top_macro_lead_of $pins]
    if {$lead eq {} || $lead <= $most} {
      continue
    }
    set first $lead
    set cells 0
    while {$lead > $most && $cells < $most_cells} {
      lassign [[lindex $pins 0] getAvgXY] found x y
      insert_buffer -buffer_cell $::clock_delay_cell \
        -load_pins [lmap pin $pins {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name clock_top_macro_delay -net_name clock_top_macro_delay_clock
      incr cells
      incr added
      estimate_parasitics -placement
      set lead [clock_top_macro_lead_of $pins]
    }
    puts [format "Clock macro bound  %s: %d pins led by %.3f ns, %d delay cells, now %.3f ns" \
      [lindex $key 0] [llength $pins] $first $cells $lead]
  }
  puts [format "Clock macro bound  %d delay cells, lead at most %.2f ns" $added $most]
}

# Region taps of the top level in a database
proc clock_top_taps {} {
  set taps {}
  foreach inst [$::block getInsts] {
    if {[regexp {^clock_top_tap_[0-9]+$} [$inst getName]]} {
      lappend taps $inst
    }
  }
  if {[llength $taps] == 0} {
    error "clock top: no taps in the database"
  }
  return $taps
}

# Trunk, spine and rib nets of the top level in a database
proc clock_top_nets {} {
  set nets [list [[[$::block findInst $::clock_top_pad] findITerm p2c] getNet]]
  foreach net [$::block getNets] {
    if {[regexp {^clock_top_(root|rib_[0-9]+)_clock$} [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Cells of the top level, delay cells included, kept from repairs or freed
proc clock_top_hold {flag} {
  foreach inst [$::block getInsts] {
    if {[string match clock_top_* [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}
