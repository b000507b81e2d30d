# =============================================================================
# antenna_diodes.tcl    antenna diodes beside block pins and near-limit gates
# =============================================================================
#
# The router's antenna check reads the SRAMs and pad cells as abstracts, so
# it sees neither their own metal nor their own gates, and it holds a gate
# to the limit itself, where a measure of the drawn layout reads some nets
# higher (a buffer input under short TopMetal1 pieces read 182 of 200 by the
# router's check and 237 on the GDS). Two rules give such gates diodes:
#
# - Block pins. Every input of an SRAM or a pad cell has a diode beside it,
#   or a standard-cell driver, whose diffusion serves as one, since the
#   SRAM's own wire takes up to 41% of the limit (the abstract's largest
#   ANTENNAMAXAREACAR is 82.4 of 200). Every standard-cell input that a pad
#   drives has a diode beside it, since the pad's driver joins the net only
#   through the pad's own metal.
# - Ratios. Every gate whose cumulative ratio in the router's check passes
#   antenna_ratio_most of its limit gets a diode beside it. An SRAM pin,
#   whose own wire the check counts from the abstract, gets a buffer beside
#   it instead, whose driver holds the short net to the pin. A clock gate
#   gets metal bridges first, which add no load to the balanced tree, and
#   a diode only where they leave it past the share.
#
# "Beside" is within antenna_diode_reach of the pin, or of the nearest row
# for a pad cell, whose pins stand some 75 um outside the core. A driver as
# near holds the net to a short route. Each new diode starts on the load's
# cell, just outside the SRAM's halo or on the row nearest the pad, and the
# caller's detailed placement moves it onto the nearest free site.

set antenna_diode_cell  sg13g2_antennanp
set antenna_diode_reach  50.0
set antenna_ratio_most   0.70
set antenna_buffer_cell sg13g2_buf_1

proc antenna_is_block {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type eq "BLOCK" || [string match PAD* $type]}]
}

proc antenna_is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Block pins as {iterm kind}: block_input for an input of an SRAM or a pad
# cell, pad_load for a standard-cell input that a pad cell drives
proc antenna_block_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![antenna_is_block $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend pins [list $iterm block_input]
      } elseif {$direction eq "OUTPUT" && [[$inst getMaster] getType] ne "BLOCK"} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[[$load getMTerm] getIoType] eq "INPUT" && [[$load_inst getMaster] getType] eq "CORE"} {
            lappend pins [list $load pad_load]
          }
        }
      }
    }
  }
  return $pins
}

proc antenna_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from a pin to the nearest diode on its net, or to the
# nearest standard-cell driver too where with_driver is set; -1 if none
proc antenna_nearest {iterm with_driver dbu} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[antenna_is_diode $inst]} {
      lassign [antenna_centre $inst] x y
    } elseif {$with_driver && [[$other getMTerm] getIoType] eq "OUTPUT"
              && [[$inst getMaster] getType] eq "CORE"} {
      lassign [$other getAvgXY] found x y
    } else {
      continue
    }
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Distance in um from a point to the nearest row, and that row's point
proc antenna_row_point {block x y} {
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($x - $row_x) + abs($y - $row_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y]
    }
  }
  lassign $best distance row_x row_y
  return [list [expr {double($distance) / [$block getDbUnitsPerMicron]}] $row_x $row_y]
}

proc antenna_is_pad_pin {iterm} {
  return [string match PAD* [[[$iterm getInst] getMaster] getType]]
}

proc antenna_allowed {iterm dbu} {
  if {![antenna_is_pad_pin $iterm]} {
    return $::antenna_diode_reach
  }
  lassign [$iterm getAvgXY] found x y
  return [expr {[lindex [antenna_row_point [[$iterm getInst] getBlock] $x $y] 0] + $::antenna_diode_reach}]
}

proc antenna_is_protected {iterm kind dbu} {
  set distance [antenna_nearest $iterm [expr {$kind eq "block_input"}] $dbu]
  if {$distance < 0} {
    return 0
  }
  if {$distance <= $::antenna_diode_reach} {
    return 1
  }
  return [expr {$distance <= [antenna_allowed $iterm $dbu]}]
}

# Where a new diode starts: on the load's cell, on the row nearest a pad's
# pin, or just outside the SRAM's edge nearest the pin, past its halo
proc antenna_start {iterm dbu} {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {![antenna_is_block $inst]} {
    return [antenna_centre $inst]
  }
  if {[antenna_is_pad_pin $iterm]} {
    return [lrange [antenna_row_point [[$iterm getInst] getBlock] $x $y] 1 2]
  }
  set box  [$inst getBBox]
  set step [expr {int(12.0 * $dbu)}]
  set gaps [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
  lassign [lindex [lsort -integer -index 0 $gaps] 0] gap start_x start_y
  return [list $start_x $start_y]
}

proc antenna_add_diode {block iterm} {
  set master [[ord::get_db] findMaster $::antenna_diode_cell]
  if {$master eq "NULL"} {
    error "antenna diodes: no master $::antenna_diode_cell"
  }
  if {![info exists ::antenna_diode_index]} {
    set ::antenna_diode_index 0
  }
  while {[$block findInst antenna_diode_$::antenna_diode_index] ne "NULL"} {
    incr ::antenna_diode_index
  }
  set diode [odb::dbInst_create $block $master antenna_diode_$::antenna_diode_index]
  lassign [antenna_start $iterm [$block getDbUnitsPerMicron]] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      [$diode findITerm [$mterm getName]] connect [$iterm getNet]
    }
  }
}

# Block pins without a diode or driver beside them get a diode
proc antenna_block_diodes {block} {
  set dbu   [$block getDbUnitsPerMicron]
  set pins  [antenna_block_pins $block]
  set added 0
  foreach pin $pins {
    lassign $pin iterm kind
    if {![antenna_is_protected $iterm $kind $dbu]} {
      antenna_add_diode $block $iterm
      incr added
    }
  }
  puts "antenna block pins [llength $pins], diodes added $added"
  return $added
}

# Gate pins past their share of the limit in the router's check, from its
# verbose report, as iterms
proc antenna_ratio_pins {block report} {
  check_antennas -verbose -report_file $report
  set lines [exec python3 flow/antenna_ratios.py $report $::antenna_ratio_most 2>@ stdout]
  set pins {}
  foreach line [split $lines \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex $line 0]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna diodes: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "antenna diodes: no pin $name"
    }
    lappend pins [list $iterm [lindex $line 1] [lindex $line 2]]
  }
  return $pins
}

# Clock nets past their share get metal bridges first, which add no load to
# the balanced tree: the router's repair runs with every other net held,
# and only a clock gate that it leaves past the share gets a diode. Returns
# the clock pins past the share before the bridges.
proc antenna_clock_bridges {block report} {
  set clock_pins 0
  foreach pin [antenna_ratio_pins $block $report] {
    if {[[[lindex $pin 0] getNet] getSigType] eq "CLOCK"} {
      incr clock_pins
    }
  }
  if {$clock_pins == 0} {
    puts "antenna clock gates past the share 0, bridges not run"
    return 0
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {CLOCK POWER GROUND} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set margin [expr {int(round((1.0 - $::antenna_ratio_most) * 100))}]
  repair_antennas $::antenna_diode_cell -jumper_only -ratio_margin $margin -spare_given
  foreach net $held {
    $net setDoNotTouch 0
  }
  set left 0
  foreach pin [antenna_ratio_pins $block $report] {
    if {[[[lindex $pin 0] getNet] getSigType] eq "CLOCK"} {
      incr left
    }
  }
  puts "antenna clock gates past the share $clock_pins, after bridges $left"
  return $clock_pins
}

# Gates past their share get a diode, and SRAM pins a buffer. A signal net
# whose gate stays past its share with a diode beside it is routed anew:
# its wire goes, and the gate's pin is joined to it again, which sends the
# net back to the global router too (run 24: a Metal1 and Metal2 detour of
# 900 um left a scan input at 0.96 of its limit beside four diodes).
proc antenna_ratio_diodes {block report} {
  set dbu      [$block getDbUnitsPerMicron]
  set diodes   0
  set buffers  0
  set rerouted 0
  foreach pin [antenna_ratio_pins $block $report] {
    set iterm [lindex $pin 0]
    set inst  [$iterm getInst]
    set net   [$iterm getNet]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] found x y
      insert_buffer -load_pins [get_pins $name] -buffer_cell $::antenna_buffer_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name antenna_buffer -net_name antenna_net
      incr buffers
    } elseif {[antenna_is_protected $iterm ratio $dbu] && [$net getSigType] eq "SIGNAL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $iterm disconnect
      $iterm connect $net
      incr rerouted
    } else {
      antenna_add_diode $block $iterm
      incr diodes
    }
  }
  puts "antenna ratio diodes added $diodes, SRAM pin buffers $buffers, nets routed anew $rerouted"
  return [expr {$diodes + $buffers + $rerouted}]
}

# Pins that break either rule, printed; returns their count
proc antenna_diode_report {block report} {
  set dbu     [$block getDbUnitsPerMicron]
  set pins    [antenna_block_pins $block]
  set missing 0
  set diodes  0
  foreach inst [$block getInsts] {
    if {[antenna_is_diode $inst]} {
      incr diodes
    }
  }
  foreach pin $pins {
    lassign $pin iterm kind
    if {![antenna_is_protected $iterm $kind $dbu]} {
      incr missing
      if {$missing <= 20} {
        set distance [antenna_nearest $iterm [expr {$kind eq "block_input"}] $dbu]
        puts "antenna block pin unprotected [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
          ($kind, nearest [format %.1f $distance] um, allowed [format %.1f [antenna_allowed $iterm $dbu]] um)"
      }
    }
  }
  set over 0
  foreach pin [antenna_ratio_pins $block $report] {
    lassign $pin iterm share layer
    incr over
    if {$over <= 20} {
      puts "antenna ratio over [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $share of the limit on $layer"
    }
  }
  puts [format "antenna diode check: %d diodes, %d block pins, %d without a diode or driver beside them, %d gates over %.2f of the limit" \
    $diodes [llength $pins] $missing $over $::antenna_ratio_most]
  return [expr {$missing + $over}]
}
