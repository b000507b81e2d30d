# =============================================================================
# floorplan.tcl    die, pad ring, macro rows and keep-out
# =============================================================================

source flow/settings.tcl
source flow/settings_floorplan.tcl
source flow/outline.tcl

read_libraries $slow_libs
read_verilog $netlist
link_design $top_module

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

# =============================================================================
# Macro rows
# =============================================================================

proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Orientation that turns the signal pin edge up or down
proc pins_at_bottom {name} {
  set master [[ord::get_db] findMaster $name]
  set below 0
  set above 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] < [$master getHeight] / 2} {
      incr below
    } else {
      incr above
    }
  }
  return [expr {$below > $above}]
}

proc facing {name direction} {
  set bottom [pins_at_bottom $name]
  if {($direction eq "up") == $bottom} {
    return MX
  }
  return R0
}

lassign [master_size $background_master] background_width background_height
lassign [master_size $grid_master] grid_width grid_height

# Row bottoms from the south, grid macros set the row pitch
set row_bottom(1) 0.0
set row_bottom(2) [expr {$row_bottom(1) + $grid_height + $channel_south}]
set row_bottom(3) [expr {$row_bottom(2) + $grid_height + $halo}]
set row_bottom(4) [expr {$row_bottom(3) + $grid_height + $channel_north}]
set row_bottom(5) [expr {$row_bottom(4) + $grid_height + $halo}]

set stack_height [expr {$row_bottom(5) + $background_height + $band_height}]
set core_height  [expr {ceil(round($stack_height / $row_height * 1e6) / 1e6) * $row_height}]
set core_width   [expr {2 * $background_width + $halo + $spine_width + $grid_width}]

# Core corner on the site grid, counted from the die corner
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set site_x      [dbu $site_width]
set site_y      [dbu $row_height]
set grid_step   [um [expr {$site_x * $site_y / [gcd $site_x $site_y]}]]
set core_origin [expr {ceil(($ring_margin + $pad_length + $seal_and_bond) / $grid_step) * $grid_step}]
set die_side    [expr {max($core_width, $core_height) + 2 * $core_origin}]

puts [format "Core width    %8.2f um" $core_width]
puts [format "Core height   %8.2f um" $core_height]
puts [format "Die side      %8.2f um" $die_side]
puts [format "Spine width   %8.2f um (macro to macro)" $spine_width]
puts [format "Channels      %8.2f / %.2f um (south / north)" $channel_south $channel_north]

# =============================================================================
# Die and rows
# =============================================================================

set core_east_edge [expr {$core_origin + $core_width}]
set core_far       [expr {$core_origin + $core_height}]
initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_origin $core_origin $core_east_edge $core_far] \
  -site      $site_name

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# =============================================================================
# Macro placement
# =============================================================================

# The core's east edge falls on the last whole site, which can lie a
# fraction of a site inside the square's side
set core_east [um [[$block getCoreArea] xMax]]
set grid_x [expr {$core_east - $grid_width}]
foreach {unit row} $grid_rows {
  set found [find_macros $grid_master "${unit}\[./\]u_macro$"]
  if {[llength $found] != 1} {
    error "expected one $grid_master in $unit, found [llength $found]"
  }
  set orient [facing $grid_master [dict get $row_facing $row]]
  set y [expr {$core_origin + $row_bottom($row)}]
  place_macro -macro_name [[lindex $found 0] getName] -location [list $grid_x $y] \
    -orientation $orient -exact
}

# Background stores two to a row, pin edges flush with the grid macro's
set stores [find_macros $background_master {u_store.*u_macro$}]
if {[llength $stores] != 10} {
  error "expected ten $background_master stores, found [llength $stores]"
}
foreach inst $stores {
  regexp {(\d+)\D*u_macro$} [$inst getName] -> index
  set row    [expr {$index / 2 + 1}]
  set column [expr {$index % 2}]
  set direction [dict get $row_facing $row]
  set x [expr {$core_origin + $column * ($background_width + $halo)}]
  set y [expr {$core_origin + $row_bottom($row)}]
  if {$direction eq "up" && $row < 5} {
    set y [expr {$y + $grid_height - $background_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [facing $background_master $direction] -exact
}

foreach inst [concat $stores [find_macros $grid_master {u_macro$}]] {
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# =============================================================================
# Keep-out
# =============================================================================

# No cells and no metal below TopMetal1 in the north-east corner
set keepout [list [dbu [expr {$core_east - $keepout_size}]] [dbu [expr {$core_far - $keepout_size}]] \
  [dbu $core_east] [dbu $core_far]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}$keepout
}

# Rows end at the keep-out, so no rail or via lands there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1} {
    continue
  }
  set site    [$row getSite]
  set origin  [$row getOrigin]
  set name    [$row getName]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {($keepout_x1 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# =============================================================================
# Pad ring
# =============================================================================

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $seal_and_bond

# Pads by name: u_pad_<port>[_<bit>] and u_pad_<supply>_<edge><n>
set signal_pads {}
set supply_pads {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_([nesw])(\d+)$} $name -> kind edge number]} {
    lappend supply_pads [list $name $kind $edge $number]
    continue
  }
  if {![regexp {^u_pad_(.+?)(?:_(\d+)|\[(\d+)\])?$} $name -> port bit bracket_bit]} {
    error "pad $name has no port in its name"
  }
  set bit [expr {$bit ne "" ? $bit : ($bracket_bit ne "" ? $bracket_bit : 0)}]
  set edge ""
  foreach {side ports} $pad_edges {
    if {[lsearch -exact $ports $port] >= 0} {
      set edge $side
      set order [lsearch -exact $ports $port]
    }
  }
  if {$edge eq ""} {
    error "pad $name belongs to no edge"
  }
  lappend signal_pads [list $name $edge $order $bit]
}
puts "Signal pads   [llength $signal_pads]"
puts "Supply pads   [llength $supply_pads]"

# Wanted pad centres along each edge (die coordinates)
set c1_centre [expr {$core_origin + $row_bottom(1) + $grid_height + $channel_south / 2}]
set c2_centre [expr {$core_origin + $row_bottom(3) + $grid_height + $channel_north / 2}]
set spine_centre [expr {$core_origin + 2 * $background_width + $halo + $spine_width / 2}]
set signal_centre(w) $c2_centre
set signal_centre(e) $c1_centre
set signal_centre(s) $spine_centre

# Core supply pairs next to the grid bank and the north band
set supply_centre(w) [list $c1_centre [expr {$core_origin + $row_bottom(5) + $background_height / 2}]]
set supply_centre(e) [list [expr {$core_origin + $row_bottom(3)}] \
  [expr {$core_origin + $row_bottom(4) + $grid_height / 2}]]
set supply_centre(s) [list [expr {$core_origin + $background_width}] [expr {$grid_x + $grid_width / 2}]]

set edge_low  [expr {$seal_and_bond + $pad_length + $pad_width / 2}]
set edge_high [expr {$die_side - $edge_low}]
set edge_span [expr {$edge_high - $edge_low}]

foreach edge {n e s w} {
  set wanted {}

  # signal group, clock pad in the middle
  set group [lsort -integer -index 3 [lsort -integer -index 2 \
    [lsearch -all -inline -index 1 $signal_pads $edge]]]
  set group [lsort -integer -index 2 $group]
  if {[llength $group] > 0} {
    set middle [expr {[llength $group] / 2}]
    set ordered [concat [lrange $group 1 $middle] [list [lindex $group 0]] [lrange $group [expr {$middle + 1}] end]]
    set start [expr {$signal_centre($edge) - ([llength $ordered] - 1) * $pad_width / 2.0}]
    set index 0
    foreach pad $ordered {
      lappend wanted [list [lindex $pad 0] [expr {$start + $index * $pad_width}] signal]
      incr index
    }
  }

  # core supply pairs, the n-th VDD pad beside the n-th VSS pad
  set edge_supplies [lsearch -all -inline -index 2 $supply_pads $edge]
  foreach kind {vdd vss} {
    set rank 0
    foreach pad [lsort -integer -index 3 [lsearch -all -inline -exact -index 1 $edge_supplies $kind]] {
      set centre [lindex $supply_centre($edge) $rank]
      if {$centre eq ""} {
        error "edge $edge holds more $kind pads than planned"
      }
      set shift [expr {($pad_width + $supply_pad_gap) / 2.0}]
      set position [expr {$kind eq "vdd" ? $centre - $shift : $centre + $shift}]
      lappend wanted [list [lindex $pad 0] $position supply]
      incr rank
    }
  }

  # I/O supply pads spread evenly
  set io_pads [lsearch -all -inline -regexp -index 1 $edge_supplies {^io}]
  set io_pads [lsort -integer -index 3 [lsort -index 1 $io_pads]]
  set count [llength $io_pads]
  set index 0
  foreach pad $io_pads {
    set position [expr {$edge_low + $edge_span * (2 * $index + 1) / (2.0 * $count)}]
    lappend wanted [list [lindex $pad 0] $position supply]
    incr index
  }

  # Push pads apart, with an I/O filler next to every supply pad
  set wanted [lsort -real -index 1 $wanted]
  set count [llength $wanted]
  for {set i 0} {$i < $count} {incr i} {
    set pad_centre($i) [lindex $wanted $i 1]
    set pad_kind($i)   [lindex $wanted $i 2]
  }
  for {set i 1} {$i < $count} {incr i} {
    set step [expr {$pad_width + (($pad_kind($i) eq "supply" || $pad_kind([expr {$i - 1}]) eq "supply") ? $supply_pad_gap : 0)}]
    set step_before($i) $step
    set pad_centre($i) [expr {max($pad_centre($i), $pad_centre([expr {$i - 1}]) + $step)}]
  }
  if {$count > 0} {
    set last [expr {$count - 1}]
    set pad_centre($last) [expr {min($pad_centre($last), $edge_high)}]
  }
  for {set i [expr {$count - 2}]} {$i >= 0} {incr i -1} {
    set next [expr {$i + 1}]
    set pad_centre($i) [expr {min($pad_centre($i), $pad_centre($next) - $step_before($next))}]
  }
  if {$count > 0 && $pad_centre(0) < $edge_low} {
    error "edge $edge holds too many pads"
  }

  set row [dict get {n IO_NORTH e IO_EAST s IO_SOUTH w IO_WEST} $edge]
  for {set i 0} {$i < $count} {incr i} {
    set location [expr {floor($pad_centre($i) - $pad_width / 2.0)}]
    place_pad -row $row -location $location [lindex $wanted $i 0]
  }
}

place_corners sg13g2_Corner

# Pad supplies join the core nets before the ring is joined by abutment
connect_supplies

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads abut the outer edge of every pad cell's pad pin, in the band
# left between the pad ring and the seal ring
place_bondpad -bond $bond_pad_master u_pad_* -offset [list 5.0 -$bond_pad_size]
place_io_terminals IO_BOND_*/pad -allow_non_top_layer
remove_io_rows

# =============================================================================
# Save
# =============================================================================

write_db $layout_dir/1_floorplan.odb
