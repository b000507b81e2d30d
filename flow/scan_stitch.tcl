# =============================================================================
# scan_stitch.tcl    scan chains by location, scan enable tree
# =============================================================================

source flow/settings.tcl
source flow/settings_place.tcl

read_libraries $slow_libs
read_db $layout_dir/3_global.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pad_net {pad_name pin_name} {
  set pad [$::block findInst $pad_name]
  if {$pad eq "NULL"} {
    error "no pad $pad_name"
  }
  set iterm [$pad findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${pad_name}_$pin_name]
    $iterm connect $net
  }
  return $net
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin_name]
    $iterm connect $net
  }
  return $net
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df|^sg13g2_dl} [[$inst getMaster] getName]]
}

# Serpentine order in bands of the given height
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# =============================================================================
# Flops by clock domain
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Link-domain flops see the link clock through muxes, gates and buffers
set link_flops [dict create]
set visited [dict create]
set frontier [list [pad_net u_pad_link_clk p2c]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set link_flops [$inst getName] 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

set core_side {}
set link_side {}
foreach flop $flops {
  if {[dict exists $link_flops [$flop getName]]} {
    lappend link_side $flop
  } else {
    lappend core_side $flop
  }
}
puts "Scan flops     [llength $flops]"
puts "Link domain    [llength $link_side]"

# =============================================================================
# Chain order
# =============================================================================

set band [expr {int(100.0 * $dbu)}]
set order [serpentine $core_side $band]

# Link flops stay together, next to the nearest core-domain flop
if {[llength $link_side] > 0} {
  set sum_x 0
  set sum_y 0
  foreach flop $link_side {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set mean_x [expr {$sum_x / [llength $link_side]}]
  set mean_y [expr {$sum_y / [llength $link_side]}]
  set best 0
  set best_distance inf
  set index 0
  foreach flop $order {
    lassign [centre $flop] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  set order [concat [lrange $order 0 $best] [serpentine $link_side $band] [lrange $order [expr {$best + 1}] end]]
}

set total [llength $order]
set chain_length [expr {$total / $scan_chain_count}]
set longer [expr {$total % $scan_chain_count}]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$chain_length + ($chain < $longer ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # Start each chain at the end nearer its scan input pad
  lassign [centre [$block findInst u_pad_scan_in_$chain]] pad_x pad_y
  lassign [centre [lindex $members 0]] first_x first_y
  lassign [centre [lindex $members end]] last_x last_y
  if {abs($last_x - $pad_x) + abs($last_y - $pad_y) < abs($first_x - $pad_x) + abs($first_y - $pad_y)} {
    set members [lreverse $members]
  }

  # A synchronizer's first stage never ends a chain, because its output is not settled
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only first stages"
  }
  set last [lindex $members end]
  lset members end [lindex $members $index]
  lset members $index $last

  set chains($chain) $members
}

# =============================================================================
# Stitch
# =============================================================================

set tie_net [$block findNet scan_data_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}
set scan_en_net [pad_net u_pad_scan_en p2c]
$scan_en_net setDoNotTouch 0

# Synthesis ties the core's scan outputs low and so folds away the AND with
# scan_mode that holds each pad low outside scan mode. The gate is put back
# beside the chain's last flop.
set scan_mode_net [pad_net u_pad_scan_mode p2c]
set gate_master   [$db findMaster sg13g2_and2_1]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous [pad_net u_pad_scan_in_$chain p2c]
  set link_count 0
  foreach flop $chains($chain) {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop Q]
    if {[dict exists $link_flops [$flop getName]]} {
      incr link_count
    }
  }

  # The scan output was tied low until now
  set out_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old_net [$out_pin getNet]
  if {$old_net ne "NULL"} {
    $out_pin disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        if {[regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $gated
  $out_pin connect $gated
  $gate setLocation {*}[[lindex $chains($chain) end] getLocation]
  $gate setPlacementStatus PLACED
  puts [format "Chain %d  %5d flops  %4d link  ends on %s" $chain \
    [llength $chains($chain)] $link_count [[lindex $chains($chain) end] getName]]
}

# Scan data tie has no load left
if {$tie_net ne "NULL"} {
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan data tie still drives [[$iterm getInst] getName]"
    }
  }
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}

# =============================================================================
# Scan enable tree
# =============================================================================

# Loads behind any buffers already on the net are gathered and rebuffered
set sinks {}
set old_buffers {}
set frontier [list $scan_en_net]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend frontier [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach buffer $old_buffers {
  set net [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

proc sink_position {sink} {
  if {[llength $sink] == 2} {
    return [lindex $sink 1]
  }
  return [centre [$sink getInst]]
}

# Recursive halves along the longer side until a group fits one buffer
proc split_groups {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach sink $sinks {
    lassign [sink_position $sink] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $sink $x $y]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low  [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 0}]
  set high [lmap item [lrange $keyed $half end] {lindex $item 0}]
  return [concat [split_groups $low $fanout] [split_groups $high $fanout]]
}

proc connect_sink {sink net} {
  if {[llength $sink] == 2} {
    [[lindex $sink 0] findITerm A] connect $net
  } else {
    $sink connect $net
  }
}

set buffer_master [$db findMaster $scan_buffer]
set level 0
set buffer_count 0
while {[llength $sinks] > $scan_fanout} {
  set next {}
  set index 0
  foreach group [split_groups $sinks $scan_fanout] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [sink_position $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    set net    [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      connect_sink $sink $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $buffer [list $x $y]]
    incr index
    incr buffer_count
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  connect_sink $sink $scan_en_net
}
puts "Scan enable    $buffer_count buffers in $level levels"

write_db $layout_dir/3_stitch.odb
