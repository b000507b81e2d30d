# =============================================================================
# clock_routing.tcl    routed length and rules of the clock nets
# =============================================================================

proc fail {message} {
  puts "clock_routing FAIL: $message"
  exit 1
}

if {![info exists ::env(ROUTING_DB)] || $::env(ROUTING_DB) eq ""} {
  fail "ROUTING_DB is not set"
}
set input_db $::env(ROUTING_DB)
if {![file isfile $input_db]} {
  fail "no database at $input_db"
}
read_db $input_db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input_db holds no block"
}
set dbu [$block getDbUnitsPerMicron]
puts "clock_routing database $input_db"

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

set clock_gate_master sg13g2_slgcp_1

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    return 1
  }
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} [$master getName]]}
}

proc passes_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
    return 1
  }
  expr {$master eq $::clock_gate_master && [[$iterm getMTerm] getName] eq "CLK"}
}

# Each net is visited once, and a net that reaches a sink is a leaf even
# where it also drives further tree cells
proc walk_clock {net} {
  set name [$net getName]
  if {[info exists ::net_kind($name)]} {
    return
  }
  set ::net_kind($name) above
  set ::net_object($name) $net
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_sink $iterm]} {
      set ::net_kind($name) leaf
    } elseif {[passes_clock $iterm]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  foreach net $next {
    walk_clock $net
  }
}

foreach pad {u_pad_core_clk u_pad_link_clk} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    fail "no instance $pad"
  }
  set iterm [$inst findITerm p2c]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "$pad has no net on p2c"
  }
  walk_clock [$iterm getNet]
}
if {[array size net_kind] == 0} {
  fail "no clock nets"
}
if {[lsearch -exact [lmap name [array names net_kind] {set net_kind($name)}] leaf] < 0} {
  fail "no clock net reaches a register or macro clock pin"
}

# -----------------------------------------------------------------------------
# Wire and pins
# -----------------------------------------------------------------------------

set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

# Length of a shape is its long side less its width, so wide and
# default wires count alike
proc wire_lengths {net} {
  set lengths [dict create vias 0]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      dict incr lengths vias
      continue
    }
    dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
  }
  return $lengths
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc microns {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

set kind_count [dict create above 0 leaf 0]
foreach name [array names net_kind] {
  dict incr kind_count $net_kind($name)
}
puts "clock_routing nets [array size net_kind] above [dict get $kind_count above] leaf [dict get $kind_count leaf]"

set unrouted {}
foreach name [lsort [array names net_kind]] {
  if {[$net_object($name) getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] clock nets have no wire: [lrange $unrouted 0 9]"
}

foreach kind {above leaf} {
  set count 0
  set rules [dict create]
  set wire 0
  set hpwl 0
  set vias 0
  set by_layer [dict create]
  set worst_ratio 0.0
  set worst_net ""
  foreach name [lsort [array names net_kind]] {
    if {$net_kind($name) ne $kind} {
      continue
    }
    set net $net_object($name)
    incr count
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict incr rules [$rule getName]
    }
    set lengths [wire_lengths $net]
    set net_wire 0
    dict for {layer length} $lengths {
      if {$layer eq "vias"} {
        incr vias $length
      } else {
        dict incr by_layer $layer $length
        incr net_wire $length
      }
    }
    set net_hpwl [half_perimeter $net]
    incr wire $net_wire
    incr hpwl $net_hpwl
    if {$net_hpwl > 0 && double($net_wire) / $net_hpwl > $worst_ratio} {
      set worst_ratio [expr {double($net_wire) / $net_hpwl}]
      set worst_net $name
    }
  }

  set rule_count 0
  set rule_text {}
  dict for {rule number} $rules {
    incr rule_count $number
    lappend rule_text "$rule $number"
  }
  if {$rule_count} {
    puts "clock_routing $kind nets $count ndr $rule_count ([join $rule_text {, }])"
  } else {
    puts "clock_routing $kind nets $count ndr 0"
  }
  set detour [expr {$hpwl > 0 ? double($wire) / $hpwl : 0.0}]
  puts [format "clock_routing %s wire %s um hpwl %s um detour %.3f vias %d" \
    $kind [microns $wire] [microns $hpwl] $detour $vias]
  foreach layer $layers {
    set length [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0}]
    set share [expr {$wire > 0 ? 100.0 * $length / $wire : 0.0}]
    puts [format "clock_routing %s layer %-10s %10s um %5.1f %%" $kind $layer [microns $length] $share]
  }
  puts [format "clock_routing %s worst_detour %.3f net %s" $kind $worst_ratio $worst_net]
}
