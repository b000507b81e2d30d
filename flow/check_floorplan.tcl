# =============================================================================
# check_floorplan.tcl    placed design against floorplan and scan targets
# =============================================================================

source flow/settings.tcl
source flow/settings_floorplan.tcl
source flow/settings_place.tcl

# Targets
set utilization_target  52.0
set utilization_tolerance 0.5
set region_density_max  70.0
set chains_expected     4
set keepout_expected    300.0
set layers_expected     Metal1-TopMetal2
set density_ceiling     0.70

set misses 0
proc report {name value limit pass} {
  set verdict [expr {$pass ? "ok" : "MISS"}]
  puts [format "%-34s %14s   %-22s %s" $name $value $limit $verdict]
  if {!$pass} {
    incr ::misses
  }
}

# The placed database in CI, the final one at sign-off. A DEF can stand in
# for either, so a bad copy can be tried.
set stage    [setting_from_env CHECK_STAGE place]
set def_file [setting_from_env CHECK_DEF ""]
if {$def_file ne ""} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $pad_lef
  read_lef $bond_pad_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $def_file
} elseif {$stage eq "final"} {
  read_db $layout_dir/final.odb
} elseif {$stage eq "place"} {
  read_db $layout_dir/3_place.odb
} else {
  error "unknown stage $stage"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no design read"
}
set dbu [$block getDbUnitsPerMicron]

proc um2 {area} {
  return [expr {double($area) / $::dbu / $::dbu}]
}

proc overlap {box x1 y1 x2 y2} {
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Fill cells take no share of the utilization
proc is_standard_cell {inst} {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    return 0
  }
  return [expr {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]}]
}

# Core from the rows, which also give the free area
set rows [$block getRows]
if {[llength $rows] == 0} {
  error "design has no rows"
}
set core_x1 inf
set core_y1 inf
set core_x2 -inf
set core_y2 -inf
foreach row $rows {
  set box [$row getBBox]
  set core_x1 [expr {min($core_x1, [$box xMin])}]
  set core_y1 [expr {min($core_y1, [$box yMin])}]
  set core_x2 [expr {max($core_x2, [$box xMax])}]
  set core_y2 [expr {max($core_y2, [$box yMax])}]
}

puts [format "%-34s %14s   %-22s %s" Check Value Target Verdict]

# =============================================================================
# Flow settings
# =============================================================================

report "setting keepout_size" $keepout_size "== $keepout_expected" [expr {$keepout_size == $keepout_expected}]
report "setting place_density" $place_density "<= $density_ceiling" [expr {$place_density <= $density_ceiling}]
report "setting scan_chain_count" $scan_chain_count "== $chains_expected" [expr {$scan_chain_count == $chains_expected}]
report "setting signal_layers" $signal_layers "== $layers_expected" [expr {$signal_layers eq $layers_expected}]

# Every routing layer of the design lies in that range
set tech [ord::get_db_tech]
set low  [[$tech findLayer Metal1] getRoutingLevel]
set high [[$tech findLayer TopMetal2] getRoutingLevel]
set outside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set level [[$sbox getTechLayer] getRoutingLevel]
        if {$level < $low || $level > $high} {
          incr outside
        }
      }
    }
  }
}
report "wires outside routing layers" $outside "== 0" [expr {$outside == 0}]

# =============================================================================
# Utilization
# =============================================================================

set free_area 0.0
foreach row $rows {
  set free_area [expr {$free_area + [um2 [expr {double([[$row getBBox] dx]) * [[$row getBBox] dy]}]]}]
}
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
report "unplaced cells" $unplaced "== 0" [expr {$unplaced == 0}]
report "free area (um2)" [format %.0f $free_area] "" 1
report "cell area (um2)" [format %.0f $cell_area] "" 1
report "spare cells" $spare_cells "" 1
report "spare cell area (um2)" [format %.0f $spare_area] "" 1
report "utilization without spares (%)" [format %.2f [expr {100.0 * ($cell_area - $spare_area) / $free_area}]] "" 1
# Placement is judged against a ceiling, since the tree and the repairs
# still add cells. The final layout must come to the target itself.
if {$stage eq "final"} {
  report "core utilization (%)" [format %.2f $utilization] \
    "$utilization_target +- $utilization_tolerance" \
    [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
} else {
  report "core utilization (%)" [format %.1f $utilization] "<= $utilization_target" \
    [expr {$utilization <= $utilization_target}]
}

# A cell and a net of one name make the written netlist illegal
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set shared_names 0
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    incr shared_names
  }
}
report "cells named as a net" $shared_names "== 0" [expr {$shared_names == 0}]

# =============================================================================
# Keep-out
# =============================================================================

set keepout_dbu [expr {int(round($keepout_expected * $dbu))}]
set keepout [list [expr {$core_x2 - $keepout_dbu}] [expr {$core_y2 - $keepout_dbu}] $core_x2 $core_y2]

set intruders 0
foreach inst [$block getInsts] {
  if {[overlap [$inst getBBox] {*}$keepout] > 0} {
    incr intruders
    puts "  in keep-out: [$inst getName]"
  }
}
report "instances in keep-out" $intruders "== 0" [expr {$intruders == 0}]

# Grid metal or vias below TopMetal1. Signal wires and fill are judged on
# the final GDS, shape by shape (check_keepout.py).
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set low_metal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlap $sbox {*}$keepout] == 0} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set layer [[$sbox getBlockVia] getBottomLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] < $top_level} {
        incr low_metal
      }
    }
  }
}
report "metal below TopMetal1 in keep-out" $low_metal "== 0" [expr {$low_metal == 0}]

# =============================================================================
# Pads
# =============================================================================

proc pad_edge {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box dy] > [$box dx]} {
    return [expr {$y < $::core_y1 ? "s" : "n"}]
  }
  return [expr {$x < $::core_x1 ? "w" : "e"}]
}

set wrong_edge 0
foreach edge {n e s w} {
  set count($edge,signal) 0
  set count($edge,core) 0
  set count($edge,io) 0
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set edge [pad_edge $inst]
  if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_([nesw])\d+$} $name -> kind wanted]} {
    incr count($edge,[expr {[string match io* $kind] ? "io" : "core"}])
  } else {
    set wanted ""
    foreach {side ports} $pad_edges {
      foreach port $ports {
        if {[regexp "^u_pad_${port}(_\\d+|\\\[\\d+\\\])?$" $name]} {
          set wanted $side
        }
      }
    }
    incr count($edge,signal)
  }
  if {$edge ne $wanted} {
    incr wrong_edge
    puts "  pad $name on edge $edge, wanted [expr {$wanted eq "" ? "none" : $wanted}]"
  }
}
report "pads on a wrong edge" $wrong_edge "== 0" [expr {$wrong_edge == 0}]
foreach {edge signals cores ios} {w 15 4 3 e 10 4 3 s 15 4 3 n 0 0 3} {
  set found "$count($edge,signal)/$count($edge,core)/$count($edge,io)"
  report "pads $edge signal/core/io" $found "== $signals/$cores/$ios" \
    [expr {$found eq "$signals/$cores/$ios"}]
}

# =============================================================================
# Macros
# =============================================================================

# Signal pin edge of each macro against its planned row
set macro_count 0
set wrong_facing 0
set split_clocks 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ne $background_master && $master_name ne $grid_master} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set row ""
  if {[regexp {u_store} $name] && [regexp {(\d+)\D*u_macro$} $name -> index]} {
    set row [expr {$index / 2 + 1}]
  }
  foreach {unit unit_row} $grid_rows {
    if {[regexp "${unit}\[./\]u_macro$" $name]} {
      set row $unit_row
    }
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set above 0
  set below 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] > $middle} {
      incr above
    } else {
      incr below
    }
  }
  set facing [expr {$above > $below ? "up" : "down"}]
  set planned [expr {$row eq "" ? "none" : [dict get $row_facing $row]}]
  set orient [$inst getOrient]
  if {$facing ne $planned || [lsearch -exact {R0 MX} $orient] < 0} {
    incr wrong_facing
    puts "  $name ($orient) pins $facing, planned $planned"
  }

  # CLK and BIST_CLK of each port share one net until the tree splits
  # them, and the skew check judges them after that
  foreach port [expr {$stage eq "place" ? {A B} : {}}] {
    set clock [$inst findITerm ${port}_CLK]
    set bist  [$inst findITerm ${port}_BIST_CLK]
    if {$clock eq "NULL" && $bist eq "NULL"} {
      continue
    }
    if {$clock eq "NULL" || $bist eq "NULL" || [$clock getNet] eq "NULL" || [$clock getNet] ne [$bist getNet]} {
      incr split_clocks
      puts "  $name ${port}_CLK and ${port}_BIST_CLK on different nets"
    }
  }
}
report "macros" $macro_count "== 14" [expr {$macro_count == 14}]
report "macros off their planned facing" $wrong_facing "== 0" [expr {$wrong_facing == 0}]
if {$stage eq "place"} {
  report "macro clock pins apart" $split_clocks "== 0" [expr {$split_clocks == 0}]
} else {
  puts "macro clock pins apart: not judged after the tree, see the clock skew check"
}

# =============================================================================
# Scan chains
# =============================================================================

set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[regexp {^sg13g2_s?dfrbpq?_} $master_name]} {
      incr spare_flops
    }
  } elseif {[regexp {^sg13g2_sdfrbpq?_} $master_name]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_dfrbpq?_} $master_name]} {
    incr plain_flops
  }
}
report "flops without scan" $plain_flops "== 0" [expr {$plain_flops == 0}]
report "spare flops, in no chain" $spare_flops "" 1

# Scan inputs reached from a net, through the buffers and inverter pairs
# that repair puts on the chain after the tree, through the scan_mode gates
# in front of the scan output pads, and through the spare AND gates and
# multiplexers that a metal-only patch may use. The scan flush simulation
# judges the polarity, and the scan output check what qualifies the gates.
# Returns the flops and the output net if reached.
proc next_in_chain {net out_net} {
  set flops {}
  set nets [list $net]
  for {set depth 0} {$depth < 200 && [llength $nets]} {incr depth} {
    set ahead {}
    foreach current $nets {
      if {$current eq $out_net} {
        return [list {} $out_net]
      }
      foreach iterm [$current getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin_name eq "SCD"} {
          lappend flops $inst
        } elseif {$pin_name eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          lappend ahead [[$inst findITerm X] getNet]
        } elseif {$pin_name eq "A" && [regexp {^sg13g2_inv} [[$inst getMaster] getName]]} {
          lappend ahead [[$inst findITerm Y] getNet]
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin_name eq "A" \
                    && [regexp {^sg13g2_and2_} [[$inst getMaster] getName]]} {
          lappend ahead [[$inst findITerm X] getNet]
        } elseif {[string match spare_* [$inst getName]] \
                    && (([regexp {^sg13g2_and2_} [[$inst getMaster] getName]] && $pin_name in {A B}) \
                        || ([regexp {^sg13g2_mux2_} [[$inst getMaster] getName]] && $pin_name eq "A1"))} {
          lappend ahead [[$inst findITerm X] getNet]
        }
      }
    }
    if {[llength $flops]} {
      return [list $flops ""]
    }
    set nets $ahead
  }
  return [list {} ""]
}

set lengths {}
set chained 0
set broken 0
for {set chain 0} {$chain < $chains_expected} {incr chain} {
  set pad_in  [$block findInst u_pad_scan_in_$chain]
  set pad_out [$block findInst u_pad_scan_out_$chain]
  if {$pad_in eq "NULL" || $pad_out eq "NULL"} {
    incr broken
    continue
  }
  set net [[$pad_in findITerm p2c] getNet]
  set out_net [[$pad_out findITerm c2p] getNet]
  set length 0
  set last ""
  while {$net ne "NULL" && $net ne $out_net} {
    lassign [next_in_chain $net $out_net] next net_reached
    if {$net_reached ne ""} {
      set net $net_reached
      break
    }
    if {[llength $next] != 1 || $length > $scan_flops} {
      break
    }
    incr length
    set last [$next getName]
    set net [[$next findITerm Q] getNet]
  }
  if {$net eq "NULL" || $net ne $out_net} {
    incr broken
    puts "  chain $chain does not reach u_pad_scan_out_$chain"
  } elseif {[string match *first_stage* $last]} {
    incr broken
    puts "  chain $chain ends on $last"
  }
  lappend lengths $length
  incr chained $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
report "scan chains broken" $broken "== 0" [expr {$broken == 0}]
report "scan chain lengths" [join $lengths /] "differ by <= 1" [expr {[llength $lengths] == $chains_expected && $spread <= 1}]
report "scan flops outside chains" [expr {$scan_flops - $chained}] "== 0" [expr {$scan_flops == $chained}]

# Each scan output pad is driven by an AND gate with scan_mode, directly or
# through buffers, and the gate's other input carries a chain
set mode_net [[[$block findInst u_pad_scan_mode] findITerm p2c] getNet]

# Net ahead of the repeaters (buffers, delay cells and inverters) that drive
# a net, and the number of inversions on the way
proc unbuffered {net} {
  set inversions 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inversions]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set gated 0
for {set chain 0} {$chain < $chains_expected} {incr chain} {
  set pad_out [$block findInst u_pad_scan_out_$chain]
  if {$pad_out eq "NULL"} {
    continue
  }
  lassign [unbuffered [[$pad_out findITerm c2p] getNet]] net inversions
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$driver ne "" && $inversions % 2 == 0 && [regexp {^sg13g2_and2_} [[$driver getMaster] getName]]
      && ([lindex [unbuffered [[$driver findITerm A] getNet]] 0] eq $mode_net
          || [lindex [unbuffered [[$driver findITerm B] getNet]] 0] eq $mode_net)} {
    incr gated
  } else {
    puts "  u_pad_scan_out_$chain has no scan_mode gate"
  }
}
report "scan outputs behind a scan_mode gate" $gated "== $chains_expected" [expr {$gated == $chains_expected}]

# =============================================================================
# Region densities
# =============================================================================

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_store} $name] && [regexp {(\d+)\D*u_macro$} $name -> index]} {
    set store($index) [$inst getBBox]
  }
  foreach {unit unit_row} $grid_rows {
    if {[regexp "${unit}\[./\]u_macro$" $name]} {
      set grid($unit) [$inst getBBox]
    }
  }
}

set west_edge  [$store(1) xMax]
set east_edge  [$grid(u_height_a) xMin]
set r1_top     [expr {max([$store(0) yMax], [$grid(u_height_a) yMax])}]
set r2_bottom  [expr {min([$store(2) yMin], [$grid(u_count_a) yMin])}]
set r3_top     [expr {max([$store(4) yMax], [$grid(u_height_b) yMax])}]
set r4_bottom  [expr {min([$store(6) yMin], [$grid(u_count_b) yMin])}]
set r5_top     [$store(8) yMax]

set regions [list \
  C1          [list $core_x1 $r1_top $core_x2 $r2_bottom] \
  C2          [list $core_x1 $r3_top $core_x2 $r4_bottom] \
  T           [list $core_x1 $r5_top $core_x2 $core_y2] \
  spine_R1    [list $west_edge $core_y1 $east_edge $r1_top] \
  spine_R2R3  [list $west_edge $r2_bottom $east_edge $r3_top] \
  spine_R4    [list $west_edge $r4_bottom $east_edge [$grid(u_count_b) yMax]] \
  east_R5     [list $west_edge [$grid(u_count_b) yMax] $core_x2 $r5_top] \
  strip_R1    [list $core_x1 $core_y1 $west_edge [$store(0) yMin]] \
  strip_R2R3  [list $core_x1 [$store(2) yMax] $west_edge [$store(4) yMin]] \
  strip_R4R5  [list $core_x1 [$store(6) yMax] $west_edge [$store(8) yMin]]]

set cells {}
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [um2 [expr {double([$box dx]) * [$box dy]}]]]
  }
}

foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  set region_free 0.0
  foreach row $rows {
    set region_free [expr {$region_free + [um2 [overlap [$row getBBox] $x1 $y1 $x2 $y2]]}]
  }
  set region_cells 0.0
  foreach cell $cells {
    lassign $cell x y area
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set region_cells [expr {$region_cells + $area}]
    }
  }
  set density [expr {$region_free > 0 ? 100.0 * $region_cells / $region_free : 0.0}]
  report "density $name (%)" [format %.1f $density] "<= $region_density_max" [expr {$density <= $region_density_max}]
}

# =============================================================================
# Verdict
# =============================================================================

if {$misses > 0} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
