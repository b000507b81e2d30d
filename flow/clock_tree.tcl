# =============================================================================
# clock_tree.tcl    clock trees and post-tree timing repair
# =============================================================================

source flow/settings.tcl
source flow/settings_place.tcl
source flow/settings_clock.tcl

set input_db  [setting_from_env CTS_INPUT  $layout_dir/3_place.odb]
set output_db [setting_from_env CTS_OUTPUT $layout_dir/4_cts.odb]

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------

read_libraries {}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $input_db

source $platform/setRC.tcl

top_metal_rc
set_dont_use {sg13g2_IOPad* sg13g2_dlygate*}
set_routing_layers -signal $signal_layers -clock $clock_layers

connect_supplies

proc report_scenes {} {
  foreach scene $::scenes {
    puts [format "worst slack max %.3f %s" [worst_slack -max -scene $scene] $scene]
    puts [format "worst slack min %.3f %s" [worst_slack -min -scene $scene] $scene]
  }
  puts [format "worst slack max %.3f" [worst_slack -max]]
  puts [format "worst slack min %.3f" [worst_slack -min]]
}

# -----------------------------------------------------------------------------
# Clock gates by region
# -----------------------------------------------------------------------------

# A gate whose registers spread wider than the span is copied, one copy for
# each region of its registers, and each copy drives the registers of its
# region from their centre. Copies share the gate's clock, enable and test
# enable. A gate whose registers spread less moves to the register nearest
# their centre, since the placer puts it by its enable and its whole leaf
# tree would otherwise start that far from the registers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gate_span_dbu   [expr {int(round($clock_gate_span * $dbu))}]
set region_span_dbu [expr {int(round($clock_region_span * $dbu))}]

proc sink_spread {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The sink nearest the centre of the sinks, so that a gate moved there never
# lands on a macro
proc sink_nearest_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  set cx [expr {$sum_x / [llength $points]}]
  set cy [expr {$sum_y / [llength $points]}]
  set best {}
  set best_distance inf
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lrange $point 1 2]
    }
  }
  return $best
}

# k-means on the sinks, seeded by the farthest point from the seeds so far
proc split_sinks {points count} {
  set seeds [list [lrange [lindex $points 0] 1 2]]
  while {[llength $seeds] < $count} {
    set best {}
    set best_distance -1
    foreach point $points {
      lassign $point iterm x y
      set nearest inf
      foreach seed $seeds {
        set nearest [expr {min($nearest, abs([lindex $seed 0] - $x) + abs([lindex $seed 1] - $y))}]
      }
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best [list $x $y]
      }
    }
    lappend seeds $best
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance inf
      set index 0
      foreach seed $seeds {
        set distance [expr {abs([lindex $seed 0] - $x) + abs([lindex $seed 1] - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set seeds {}
    foreach group $groups {
      if {[llength $group] == 0} {
        lappend seeds {0 0}
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      lappend seeds [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  return [lmap group $groups {if {[llength $group]} {set group} else continue}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    lappend gates $inst
  }
}
set copies 0
set moved 0
set moved_by 0.0
set moved_most 0.0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate && [$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  if {[llength $points] == 0} {
    continue
  }
  if {[llength $points] < 2 || [sink_spread $points] <= $gate_span_dbu} {
    lassign [sink_nearest_centre $points] x y
    set distance [expr {abs($x - [lindex [centre_of $gate] 0]) + abs($y - [lindex [centre_of $gate] 1])}]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    incr moved
    set moved_by [expr {$moved_by + double($distance) / $dbu}]
    set moved_most [expr {max($moved_most, double($distance) / $dbu)}]
    continue
  }
  set count 2
  while {1} {
    set groups [split_sinks $points $count]
    set widest [tcl::mathfunc::max {*}[lmap group $groups {sink_spread $group}]]
    if {$widest <= $region_span_dbu || $count >= [llength $points] / $clock_region_sinks} {
      break
    }
    incr count
  }

  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$index"]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_region$index"]
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts [format "Clock gate %-60s %4d sinks over %5.0f um in %d regions, widest %4.0f um" [$gate getName] \
    [llength $points] [expr {double([sink_spread $points]) / $dbu}] [llength $groups] [expr {double($widest) / $dbu}]]
}
puts "Clock gate copies  $copies"
puts [format "Clock gates moved to their registers  %d, by %.0f um in all, at most %.0f um" $moved $moved_by $moved_most]
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Top level of the core clock
# -----------------------------------------------------------------------------

source flow/clock_top.tcl
lassign [clock_top_build] top_nets tap_nets
detailed_placement
check_placement
set leaf_nets [clock_leaf_nets [concat $tap_nets \
  [list [[[$block findInst u_pad_link_clk] findITerm p2c] getNet]]]]
puts "Clock leaf nets  [llength $leaf_nets]"

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Trees are built in the functional mode alone
set sdc_dir [file dirname $sdc_file]
read_sdc -mode func $sdc_dir/func.sdc
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
set scenes {func_slow func_fast}

# The cell library limits every net to a fanout of 8, clock nets too. The
# skew bound holds within each tap's tree, and the balance of the top level
# evens out the taps.
set clock_max_skew 0.15
set_max_fanout 8 [current_design]

# Nets behind the clock gates first, so that the taps' trees, the link
# domain's among them, see the time behind the gates and balance it
set gate_names {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
      lappend gate_names [$net getName]
    }
  }
}
set tap_names [lmap net $leaf_nets {if {[lsearch -exact $gate_names [$net getName]] < 0} {$net getName} else continue}]

# The second run resizes the trees behind the gates from the whole library,
# whatever buffer list it is given, so the larger cells are barred for both
# runs and freed again for the repairs
set_dont_use $clock_barred_cells
clock_tree_synthesis {*}[clock_tree_options $clock_max_skew $clock_leaf_slew] -sink_clustering_size 8 \
  -apply_ndr none -buf_list $clock_leaf_cells -clk_nets $gate_names
clock_tree_synthesis {*}[clock_tree_options $clock_max_skew $clock_leaf_slew] -sink_clustering_size 8 \
  -apply_ndr none -buf_list $clock_leaf_cells -clk_nets $tap_names
unset_dont_use $clock_barred_cells
clock_top_macro_lead $clock_macro_lead_cells
clock_top_macro_bound $clock_macro_lead_most $clock_macro_lead_cells_most
detailed_placement
clock_top_balance [lmap net $tap_nets {clock_top_driver $net}]

# Repairs leave the top level and its delay cells as built
clock_top_hold 1
# CTS_TREE_ONLY stops here with the tree's estimate, for the budget
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY) ne ""} {
  write_db $output_db
  estimate_parasitics -placement
  unset_timing_derate
  report_clock_latency -scenes func_slow -digits 3
  exit 0
}

# -----------------------------------------------------------------------------
# Chain order by clock leaf
# -----------------------------------------------------------------------------

# Chains were stitched by location before the tree existed, so neighbours in
# a chain often hang on different leaves and need hold cells in shift. Each
# chain keeps its flops and is stitched again leaf by leaf, and the leaves in
# serpentine order of their centres.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {int(100.0 * $dbu)}]

# Leaves in the order of their taps, so that a chain passes from one tap's
# leaves to the next tap's only once, since a hop between taps shares only
# the top level's clock
proc leaf_tap_key {leaf} {
  if {[info exists ::leaf_taps($leaf)]} {
    return $::leaf_taps($leaf)
  }
  set net [$::block findNet $leaf]
  set key ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "leaf $leaf: no tap above it"
    }
    if {[string match clock_top_tap_* [$driver getName]]} {
      set key [serpentine_key {*}[centre_of $driver]]
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "leaf $leaf: no clock input on [$driver getName]"
    }
    set net [$input getNet]
  }
  if {$key eq ""} {
    error "leaf $leaf: no tap within 64 cells"
  }
  set ::leaf_taps($leaf) $key
  return $key
}

proc serpentine_key {x y} {
  set row [expr {$y / $::band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

# Flops whose scan input hangs on a net, through buffers
proc scan_loads {net} {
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
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Link-domain flops, behind the link clock pad
set link_flops [dict create]
set visited [dict create]
set frontier [list [[[$block findInst u_pad_link_clk] findITerm p2c] getNet]]
while {[llength $frontier]} {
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
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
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
puts "Link domain  [dict size $link_flops] flops"

set restitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in_net  [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set scan_out_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]

  # Members in their present order
  set members {}
  set net $scan_in_net
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set flop [lindex $loads 0]
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {[llength $members] < 2} {
    error "chain $chain: only [llength $members] flops traced"
  }
  set last [lindex $members end]

  # Leaves by their clock net, the link domain's apart
  array unset leaf_members
  foreach flop [lrange $members 0 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    lappend leaf_members($leaf) $flop
  }
  set core_leaves {}
  set link_leaves {}
  foreach leaf [array names leaf_members] {
    set sum_x 0
    set sum_y 0
    foreach flop $leaf_members($leaf) {
      lassign [centre_of $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $leaf_members($leaf)]
    set item [list $leaf {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    if {[dict exists $link_flops [[lindex $leaf_members($leaf) 0] getName]]} {
      lappend link_leaves $item
    } else {
      lappend core_leaves $item
    }
  }
  set core_leaves [lsort -integer -index 1 [lsort -integer -index 2 $core_leaves]]
  set core_leaves [lsort -integer -index 0 [lsort -integer -index 1 [lmap item $core_leaves {
    list {*}[leaf_tap_key [lindex $item 0]] $item}]]]
  set core_leaves [lmap entry $core_leaves {lindex $entry 2}]
  set link_leaves [lsort -integer -index 1 [lsort -integer -index 2 $link_leaves]]

  # The link domain's leaves stay together, after the core leaf nearest
  # their centre, so that a chain crosses between the domains only twice
  if {[llength $link_leaves]} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach item $link_leaves {
      lassign $item leaf row along x y flops
      set sum_x [expr {$sum_x + $x * $flops}]
      set sum_y [expr {$sum_y + $y * $flops}]
      incr count $flops
    }
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    set best -1
    set best_distance inf
    set index 0
    foreach item $core_leaves {
      lassign $item leaf row along x y
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set keyed_leaves [concat [lrange $core_leaves 0 $best] $link_leaves [lrange $core_leaves [expr {$best + 1}] end]]
  } else {
    set keyed_leaves $core_leaves
  }

  set order {}
  foreach item $keyed_leaves {
    set keyed {}
    foreach flop $leaf_members([lindex $item 0]) {
      lassign [centre_of $flop] x y
      lappend keyed [list $flop {*}[serpentine_key $x $y]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend order {*}[lmap entry $keyed {lindex $entry 0}]
  }

  # The chain still ends on its old last flop, never a synchronizer's first
  # stage, and starts at the end nearer its scan input pad
  lassign [centre_of [$block findInst u_pad_scan_in_$chain]] pad_x pad_y
  lassign [centre_of [lindex $order 0]] first_x first_y
  lassign [centre_of [lindex $order end]] end_x end_y
  if {abs($end_x - $pad_x) + abs($end_y - $pad_y) < abs($first_x - $pad_x) + abs($first_y - $pad_y)} {
    set order [lreverse $order]
  }
  lappend order $last
  if {[llength $order] != [llength $members]} {
    error "chain $chain: [llength $order] flops ordered of [llength $members]"
  }

  set previous $scan_in_net
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  # The scan_mode gate in front of the pad, where the stitch put one, stays
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate ne "NULL"} {
    set gate_input [$gate findITerm A]
    $gate_input disconnect
    $gate_input connect $previous
  } else {
    $scan_out_pin disconnect
    $scan_out_pin connect $previous
  }
  incr restitched [llength $order]
  puts [format "Chain %d  %5d flops on %4d leaves, %d of the link domain" $chain [llength $order] \
    [llength $keyed_leaves] [llength $link_leaves]]
}

# Buffers that served only old scan hops
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# -----------------------------------------------------------------------------
# Timing after the tree
# -----------------------------------------------------------------------------

# Port delays follow the built tree. Reading the constraints again makes
# every clock ideal, so they are propagated once more.
set ::clock_tree_built 1
read_sdc -mode func $sdc_dir/func.sdc

# Scan shift and the memory BIST get hold repair too
foreach mode {shift bist} {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  lappend scenes ${mode}_slow ${mode}_fast
}
foreach mode {func shift bist} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

estimate_parasitics -placement
puts "After the tree"
report_scenes

# Sign-off extraction reads up to 12% more capacitance than these estimates
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05

# Hold repair may use the kit's delay cells. Estimates read hold up to
# 0.05 ns better than the routed wires (run 11: +0.078 ns on global routes,
# +0.031 ns extracted), so that much is kept until the routed round.
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05
set_dont_use sg13g2_dlygate*
repair_timing -setup -setup_margin 0.05

detailed_placement
check_placement

estimate_parasitics -placement
puts "After repair"
report_scenes

# -----------------------------------------------------------------------------
# Routing rules of the clock nets
# -----------------------------------------------------------------------------

# With the rules on, nets above the leaves get double spacing, and the
# trunk, which carries most sinks, double width as well. Leaf nets keep the
# default rule to leave the register rows their pin access.
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return 1
  }
  expr {$pin eq "CLK" && [regexp {^sg13g2_s?df} [$master getName]]}
}

proc downstream_sinks {net} {
  if {[info exists ::net_sinks([$net getName])]} {
    return $::net_sinks([$net getName])
  }
  set sinks 0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_sink $iterm]} {
      incr sinks
      set leaf 1
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {!([regexp {^sg13g2_(buf|inv|mux2)_} $master] ||
          ($master eq $::clock_gate_master && [[$iterm getMTerm] getName] eq "CLK"))} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr sinks [downstream_sinks [$output getNet]]
      }
    }
  }
  set ::net_leaf([$net getName]) $leaf
  set ::net_sinks([$net getName]) $sinks
  return $sinks
}

if {$clock_ndr} {
  create_ndr -name clock_branch -spacing [list $clock_ndr_layers $clock_branch_spacing]
  create_ndr -name clock_trunk  -spacing [list $clock_ndr_layers $clock_branch_spacing] \
    -width [list $clock_ndr_layers $clock_trunk_width]
}
array unset net_sinks
array unset net_leaf
foreach pad {u_pad_core_clk u_pad_link_clk} {
  downstream_sinks [[[$block findInst $pad] findITerm p2c] getNet]
}
set branch_nets 0
set trunk_nets 0
foreach name [lsort [array names net_sinks]] {
  if {$net_leaf($name) || !$clock_ndr} {
    continue
  }
  if {$net_sinks($name) >= $clock_trunk_sinks} {
    assign_ndr -ndr clock_trunk -net $name
    incr trunk_nets
  } else {
    assign_ndr -ndr clock_branch -net $name
    incr branch_nets
  }
}
puts "Clock nets  [array size net_sinks], trunk rule $trunk_nets, branch rule $branch_nets"

write_db $output_db

# Tree spread at the slow corner, without the timing derates
unset_timing_derate
report_clock_latency -scenes func_slow -digits 3
