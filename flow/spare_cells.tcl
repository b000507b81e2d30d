# =============================================================================
# spare_cells.tcl    spare cell groups for metal-only changes
# =============================================================================

source flow/settings.tcl
source flow/settings_place.tcl

read_libraries $slow_libs
read_db $layout_dir/3_stitch.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {int(round($spare_reach * $dbu))}]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Logic cells and anchors
# -----------------------------------------------------------------------------

set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend logic [centre_of $inst]
  }
}
if {[llength $logic] == 0} {
  error "no logic cells in $layout_dir/3_stitch.odb"
}

proc nearest_logic {x y} {
  set best {}
  set best_distance inf
  foreach point $::logic {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  return $best
}

# The two known changes: the link receiver's lost-packet count, and the
# scan outputs held low outside scan mode, at the scan output pads. The
# link receiver's group is clocked in the link domain, so it joins the
# link domain's region.
set link_group [$block findGroup link_domain]
if {$link_group eq "NULL"} {
  error "no link domain group"
}
set anchors {}
set sum_x 0
set sum_y 0
set count 0
foreach inst [$link_group getInsts] {
  lassign [centre_of $inst] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
if {$count == 0} {
  error "no link domain cells found"
}
lappend anchors [list link_receiver {*}[nearest_logic [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [centre_of [$block findInst u_pad_scan_out_$chain]] x y
  set point [nearest_logic $x $y]
  if {[lsearch -exact [lmap anchor $anchors {lrange $anchor 1 2}] $point] < 0} {
    lappend anchors [list scan_out_$chain {*}$point]
  }
}
foreach anchor $anchors {
  lassign $anchor name x y
  puts [format "Spare anchor  %-14s %7.1f %7.1f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Group sites
# -----------------------------------------------------------------------------

# Logic is counted in bins, and groups go where they cover the most logic
# not yet covered, until every bin lies within the reach less a bin of a
# group. Cells still farther away then get a group of their own.
set bin [expr {int(round($spare_bin * $dbu))}]
set core [$block getCoreArea]
array unset bin_cells
foreach point $logic {
  lassign $point x y
  lappend bin_cells([expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]) $point
}
set bins {}
foreach key [lsort [array names bin_cells]] {
  set sum_x 0
  set sum_y 0
  foreach point $bin_cells($key) {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $bin_cells($key)]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set best {}
  set best_distance inf
  foreach point $bin_cells($key) {
    set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  lappend bins [list {*}$best $count]
}

set sites {}
foreach anchor $anchors {
  lappend sites [lrange $anchor 1 2]
}

set bin_reach [expr {$reach - $bin}]
set uncovered [lrepeat [llength $bins] 1]
proc cover_from {sx sy} {
  set index 0
  foreach item $::bins {
    lassign $item x y
    if {abs($sx - $x) + abs($sy - $y) <= $::bin_reach} {
      lset ::uncovered $index 0
    }
    incr index
  }
}
foreach site $sites {
  cover_from {*}$site
}
while {[lsearch -exact $uncovered 1] >= 0} {
  set best -1
  set best_gain 0
  set candidate 0
  foreach item $bins {
    lassign $item sx sy
    set gain 0
    foreach other $bins open $uncovered {
      if {$open && abs($sx - [lindex $other 0]) + abs($sy - [lindex $other 1]) <= $bin_reach} {
        incr gain [lindex $other 2]
      }
    }
    if {$gain > $best_gain} {
      set best_gain $gain
      set best $candidate
    }
    incr candidate
  }
  lassign [lindex $bins $best] sx sy
  lappend sites [list $sx $sy]
  cover_from $sx $sy
}

# Distance from each logic cell to its nearest group, kept as groups are added
set nearest {}
foreach point $logic {
  lassign $point x y
  set best inf
  foreach site $sites {
    lassign $site sx sy
    set best [expr {min($best, abs($sx - $x) + abs($sy - $y))}]
  }
  lappend nearest $best
}

set tiled [llength $sites]
while {1} {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $logic $worst_index] sx sy
  lappend sites [list $sx $sy]
  set updated {}
  foreach point $logic distance $nearest {
    lassign $point x y
    lappend updated [expr {min($distance, abs($sx - $x) + abs($sy - $y))}]
  }
  set nearest $updated
}
set distance $worst
set tiled_all [llength $sites]

# Groups that other groups make redundant are dropped, fewest cells first,
# the anchors never
set covers {}
set within [lrepeat [llength $logic] 0]
foreach site $sites {
  lassign $site sx sy
  set covered {}
  set index 0
  foreach point $logic {
    lassign $point x y
    if {abs($sx - $x) + abs($sy - $y) <= $reach} {
      lappend covered $index
      lset within $index [expr {[lindex $within $index] + 1}]
    }
    incr index
  }
  lappend covers $covered
}
set order {}
for {set index [llength $anchors]} {$index < [llength $sites]} {incr index} {
  lappend order [list $index [llength [lindex $covers $index]]]
}
set dropped {}
foreach item [lsort -integer -index 1 $order] {
  set index [lindex $item 0]
  set needed 0
  foreach cell [lindex $covers $index] {
    if {[lindex $within $cell] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    continue
  }
  foreach cell [lindex $covers $index] {
    lset within $cell [expr {[lindex $within $cell] - 1}]
  }
  lappend dropped $index
}
set kept {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  if {[lsearch -exact -integer $dropped $index] < 0} {
    lappend kept [lindex $sites $index]
  }
}
set sites $kept
puts [format "Spare groups  %d at anchors, %d by coverage, %d for single cells, %d dropped" \
  [llength $anchors] [expr {$tiled - [llength $anchors]}] [expr {$tiled_all - $tiled}] [llength $dropped]]
puts [format "Spare groups  %d, farthest logic cell %.0f um from a group" [llength $sites] \
  [expr {double($distance) / $dbu}]]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Every input is tied low: the flops sit in reset, and the gates' outputs
# stay open, so a change rewires metal only. The flops keep their clock on
# the tree and get no dont_touch, which the tree builder refuses. The group
# at the link receiver is clocked in the link domain, behind the link clock
# mux, and the others by the core clock.
set row_height_dbu [expr {int(round($row_height * $dbu))}]
set site_dbu       [expr {int(round($site_width * $dbu))}]
set core_clock_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set link_clock_net [[[$block findInst u_core.u_clock_reset.u_link_clock_mux.u_cell] findITerm X] getNet]

set group 0
set cells 0
set area 0.0
foreach site $sites {
  lassign $site x y
  set x [expr {[$core xMin] + (($x - [$core xMin] - int($spare_row_width * $dbu / 2)) / $site_dbu) * $site_dbu}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height_dbu) * $row_height_dbu}]
  set clock_net [expr {$group == 0 ? $link_clock_net : $core_clock_net}]
  set cursor $x
  set start  $cursor
  set row    0
  set ties   {}
  set loads  0
  foreach {master copies} $spare_group {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
      error "no master $master"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $lib_master spare_${group}_[string range $master 7 end]_$copy]
      if {$cursor - $start + [$lib_master getWidth] > int($spare_row_width * $dbu)} {
        incr row
        set cursor $start
      }
      $inst setLocation $cursor [expr {$y + $row * $row_height_dbu}]
      $inst setPlacementStatus PLACED
      if {$group == 0} {
        $link_group addInst $inst
      }
      incr cursor [$lib_master getWidth]
      incr cells
      set area [expr {$area + double([$lib_master getWidth]) * [$lib_master getHeight] / $dbu / $dbu}]

      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        if {$loads % $spare_tie_fanout == 0} {
          set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${group}_tie_[llength $ties]]
          $tie setLocation $cursor [expr {$y + $row * $row_height_dbu}]
          $tie setPlacementStatus PLACED
          if {$group == 0} {
            $link_group addInst $tie
          }
          incr cursor [[$tie getMaster] getWidth]
          set tie_net [odb::dbNet_create $block spare_${group}_low_[llength $ties]]
          [$tie findITerm L_LO] connect $tie_net
          $tie setDoNotTouch 1
          lappend ties $tie
          incr cells
          set area [expr {$area + double([[$tie getMaster] getWidth]) * [[$tie getMaster] getHeight] / $dbu / $dbu}]
        }
        $iterm connect $tie_net
        incr loads
      }
      if {![string match sg13g2_sdf* $master]} {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach tie $ties {
    [[$tie findITerm L_LO] getNet] setDoNotTouch 1
  }
  incr group
}
puts [format "Spare cells  %d in %d groups, %.0f um2" $cells $group $area]

connect_supplies
write_db $layout_dir/3_spare.odb
