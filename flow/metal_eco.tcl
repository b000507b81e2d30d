# =============================================================================
# metal_eco.tcl    scan outputs held low outside scan mode, metal only
# =============================================================================

source flow/settings.tcl

set input_db      [setting_from_env ECO_INPUT  $layout_dir/final.odb]
set output_prefix [setting_from_env ECO_OUTPUT $layout_dir/metal_eco]

read_libraries $slow_libs
read_db $input_db

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Placement at the start
proc placement_list {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $places]
}
set placement_before [placement_list $block]
puts "ECO instances at start [llength $placement_before]"

# Wires at the start
proc wire_list {block} {
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] none
    } else {
      dict set wires [$net getName] [list [$wire getLength] [$wire count] [$wire length]]
    }
  }
  return $wires
}
set wires_before [wire_list $block]

# -----------------------------------------------------------------------------
# Free spare AND gates
# -----------------------------------------------------------------------------

# A spare counts as free while its output is open and both inputs are still
# on tie nets
set free_spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_and2_1"} {
    continue
  }
  if {[[$inst findITerm X] getNet] ne "NULL"} {
    continue
  }
  set tied 1
  foreach pin {A B} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    lappend free_spares $inst
  }
}
puts "ECO free spare and2 cells [llength $free_spares]"
if {[llength $free_spares] < $scan_chain_count} {
  error "only [llength $free_spares] free spare sg13g2_and2_1 cells"
}

# The B inputs go on the net of the scan_mode pad itself. Its buffer tree
# leads away from the scan output pads, so no net of the tree comes nearer
# the spares, and the pad drives this static net better than a buffer_1.
set mode_net [[[$block findInst u_pad_scan_mode] findITerm p2c] getNet]
if {$mode_net eq "NULL"} {
  error "u_pad_scan_mode/p2c has no net"
}

# -----------------------------------------------------------------------------
# Rewiring
# -----------------------------------------------------------------------------

global_route -start_incremental

# odb refuses to connect or disconnect a pin of a dont_touch cell or net, and
# the spares and their tie nets are dont_touch, so the flag is lifted around
# each edit and set again
proc edit_allowed {objects} {
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  return $held
}

set touched [list $mode_net]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set pad      [$block findInst u_pad_scan_out_$chain]
  set pad_pin  [$pad findITerm c2p]
  set data_net [$pad_pin getNet]
  if {$data_net eq "NULL"} {
    error "u_pad_scan_out_$chain/c2p has no net"
  }
  lassign [$pad_pin getAvgXY] found pad_x pad_y

  # nearest free spare
  set spare NULL
  set best inf
  foreach inst $free_spares {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pad_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pad_y)}]
    if {$distance < $best} {
      set best $distance
      set spare $inst
    }
  }
  set free_spares [lsearch -all -inline -not -exact $free_spares $spare]

  set input_a [$spare findITerm A]
  set input_b [$spare findITerm B]
  set output  [$spare findITerm X]
  set tie_nets [lsort -unique [list [$input_a getNet] [$input_b getNet]]]
  set held_net_name scan_out_held_$chain
  if {[$block findNet $held_net_name] ne "NULL"} {
    error "net $held_net_name exists already"
  }

  set held [edit_allowed [list $spare $pad $data_net $mode_net {*}$tie_nets]]
  $input_a disconnect
  $input_b disconnect
  $pad_pin disconnect
  $input_a connect $data_net
  $input_b connect $mode_net
  set held_net [odb::dbNet_create $block $held_net_name]
  $output connect $held_net
  $pad_pin connect $held_net
  foreach object $held {
    $object setDoNotTouch 1
  }

  lappend touched $data_net $held_net {*}$tie_nets
  puts [format "ECO u_pad_scan_out_%d  %-18s %6.1f um from c2p  A %s  B %s  X %s  ties %s" \
    $chain [$spare getName] [expr {double($best) / $dbu}] [$data_net getName] \
    [$mode_net getName] $held_net_name [join [lmap net $tie_nets {$net getName}] " "]]
}

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets touched [llength $touched]: [join [lmap net $touched {$net getName}] { }]"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The router moves other nets' wires to make way (six nets on the first
# trial), so every wire outside the change is FIXED for the route and gets
# its own type back after it
set held_types {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
    lappend held_types $net [$net getWireType]
    $net setWireType FIXED
  }
}
puts "ECO nets held [expr {[llength $held_types] / 2}]"

detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
  -output_drc $output_prefix.drc -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations $violations"

foreach {net type} $held_types {
  $net setWireType $type
}
check_antennas

set unrouted {}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "touched nets left without wire: $unrouted"
}
if {$violations != 0} {
  error "router left $violations violations, see $output_prefix.drc"
}

# -----------------------------------------------------------------------------
# Placement and wire checks
# -----------------------------------------------------------------------------

set touched_names [lmap net $touched {$net getName}]
set rewired {}
set kept 0
foreach {name wire} [wire_list $block] {
  if {[lsearch -exact $touched_names $name] >= 0} {
    continue
  }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    lappend rewired $name
  } else {
    incr kept
  }
}
if {[llength $rewired]} {
  error "[llength $rewired] nets outside the change have other wires: [lrange $rewired 0 9]"
}
puts "ECO wires of $kept other nets unchanged"

set placement_after [placement_list $block]
if {[llength $placement_after] != [llength $placement_before]} {
  error "instance count changed from [llength $placement_before] to [llength $placement_after]"
}
set moved {}
foreach before $placement_before after $placement_after {
  if {$before ne $after} {
    lappend moved "$before -> $after"
  }
}
if {[llength $moved]} {
  error "[llength $moved] instances differ in name, master, location or orientation:\n[join [lrange $moved 0 9] \n]"
}
puts "ECO placement unchanged, [llength $placement_after] instances"

write_db  $output_prefix.odb
write_def $output_prefix.def
