# =============================================================================
# metal_patch.tcl    patch on spare cells, rerouted in metal only
# =============================================================================

source flow/settings.tcl

set base_db       [setting_from_env PATCH_BASE   build/base/final.odb]
set patch_file    [setting_from_env PATCH_FILE   eco/release_1_2.patch]
set top_layer     [setting_from_env PATCH_TOP    Metal4]
set output_prefix [setting_from_env PATCH_OUTPUT $layout_dir/final]

read_libraries $slow_libs
read_db $base_db

source $platform/setRC.tcl
set_routing_layers -signal Metal1-$top_layer -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set started [clock seconds]

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

proc placement_list {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $places]
}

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

set placement_before [placement_list $block]
set wires_before     [wire_list $block]
puts "patch base $base_db, [llength $placement_before] instances"

# -----------------------------------------------------------------------------
# Patch lines
# -----------------------------------------------------------------------------

set edits {}
set channel [open $patch_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "$patch_file:$line_number: expected instance, pin and net: $line"
  }
  lappend edits [list $line_number {*}$line]
}
close $channel
if {![llength $edits]} {
  error "$patch_file holds no edit"
}
puts "patch $patch_file, [llength $edits] pin edits"

# -----------------------------------------------------------------------------
# Rewiring
# -----------------------------------------------------------------------------

global_route -start_incremental

# odb refuses to change a pin of a dont_touch cell or net, as the spares and
# their tie nets are, so the flag is lifted around each edit
proc edit_allowed {objects} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  return $held
}

set touched {}
set used_spares {}
foreach edit $edits {
  lassign $edit line_number inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$patch_file:$line_number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$patch_file:$line_number: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "$patch_file:$line_number: no net $net_name in the base"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old_net [$iterm getNet]
  if {$old_net eq $net} {
    error "$patch_file:$line_number: $inst_name/$pin_name is on $net_name already"
  }

  set held [edit_allowed [list $inst $net $old_net]]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend touched $old_net
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend touched $net
  if {[string match spare_* $inst_name]} {
    lappend used_spares $inst
  }
}
set touched [lsort -unique $touched]
set used_spares [lsort -unique $used_spares]

# Each patched net has one driver and a load
foreach net $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers > 1} {
    error "net [$net getName] has $drivers drivers after the patch"
  }
  if {[string match eco_* [$net getName]] && ($drivers != 1 || $loads == 0)} {
    error "net [$net getName] has $drivers drivers and $loads loads"
  }
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "patch nets touched [llength $touched]: [join [lmap net $touched {$net getName}] { }]"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route of the touched nets
# -----------------------------------------------------------------------------

# Every other wire is FIXED for the route, so the router cannot move it to
# make way, and gets its own type back after it
set held_types {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
    lappend held_types $net [$net getWireType]
    $net setWireType FIXED
  }
}
puts "patch nets held [expr {[llength $held_types] / 2}]"

detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -output_drc $output_prefix.drc -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations $violations"

foreach {net type} $held_types {
  $net setWireType $type
}
check_antennas

set unrouted {}
foreach net $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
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
# Placement, wires and layers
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
  error "[llength $rewired] nets outside the patch have other wires: [lrange $rewired 0 9]"
}
puts "patch wires of $kept other nets unchanged"

set placement_after [placement_list $block]
if {$placement_after ne $placement_before} {
  error "the patch moved, added or removed instances"
}
puts "patch placement unchanged, [llength $placement_after] instances"

# -----------------------------------------------------------------------------
# Spare cells used, with their distance to the pins they join
# -----------------------------------------------------------------------------

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst $used_spares {
  lassign [centre [$inst getBBox]] x y
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_*_low_* [$net getName]] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [centre [[$other getInst] getBBox]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance > $farthest} {
        set farthest $distance
      }
    }
  }
  regexp {^spare_(\d+)_} [$inst getName] -> group
  puts [format "patch spare %-22s group %2d  %-16s at %8.2f %8.2f  farthest pin %7.1f um" \
    [$inst getName] $group [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($farthest) / $dbu}]]
}

# Census: a spare is used once any pin is off its tie net or its output is on a net
set census {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.*)_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tielo"} {
    continue
  }
  set state left
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {[$iterm isOutputSignal] || !([string match spare_*_low_* $name] || [string match clk* $name])} {
      set state used
    }
  }
  dict incr census "kind $master $state"
  dict incr census "group $group $state"
}
foreach key [lsort -dictionary [dict keys $census]] {
  puts "patch census $key [dict get $census $key]"
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db  $output_prefix.odb
write_def $output_prefix.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_*} $output_prefix.v
puts "patch took [expr {[clock seconds] - $started}] s"
