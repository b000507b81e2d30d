# =============================================================================
# clock_segments.tcl    clock insertion delay split by tree segment
# =============================================================================

source flow/settings.tcl

proc fail {message} {
  puts "CLOCK SEGMENTS FAIL: $message"
  exit 1
}

set mode     [setting_from_env MODE        func]
set corner   [setting_from_env CORNER      slow]
set input_db [setting_from_env SEGMENTS_DB $layout_dir/final.odb]
set spef_dir [setting_from_env SPEF_DIR    $layout_dir/final_rc]

array set corner_libs [list slow $slow_libs typ $typical_libs fast $fast_libs]
read_libraries $corner_libs($corner)
read_db $input_db

set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/$mode.sdc
set_propagated_clock [all_clocks]

# SPEF_DIR=estimate judges a database straight after the clock tree stage,
# which has no extraction yet
if {$spef_dir eq "estimate"} {
  source $platform/setRC.tcl
  top_metal_rc
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set spef_file $spef_dir/$corner.spef
  if {![file exists $spef_file]} {
    fail "no parasitics at $spef_file"
  }
  read_spef $spef_file
  set parasitics $spef_file
}
puts "segments run $input_db parasitics $parasitics mode $mode corner $corner"

# -----------------------------------------------------------------------------
# Clock paths
# -----------------------------------------------------------------------------

set gate_master sg13g2_slgcp_1
set mux_pattern *u_link_clock_mux*

proc clock_names {object} {
  set names {}
  foreach clock [get_property $object clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

proc path_element {pin transition} {
  set cell [get_cells -of_objects $pin]
  return [list [get_full_name $pin] $transition [get_property $pin arrival_max_$transition] \
    [get_property $cell ref_name] [get_full_name $cell] [get_property $pin direction]]
}

# Elements from the clock's port down to an input pin, one list of name,
# transition, arrival, master, instance and direction for each pin. Paths are
# kept by pin, as the sinks share the upper tree.
proc clock_path {pin transition clock} {
  set key "[get_full_name $pin] $transition"
  if {[info exists ::clock_paths($key)]} {
    return $::clock_paths($key)
  }
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]

  # port at the top
  if {$driver eq ""} {
    set port [lindex [get_ports -quiet -of_objects $net] 0]
    set sources {}
    foreach source [get_property [get_clocks $clock] sources] {
      lappend sources [get_full_name $source]
    }
    if {$port eq "" || [lsearch -exact $sources [get_full_name $port]] < 0} {
      fail "path of $clock ends at net [get_full_name $net] without its source port"
    }
    set port_element [list [get_full_name $port] $transition \
      [get_property $port arrival_max_$transition] port "" input]
    set path [list $port_element [path_element $pin $transition]]
    set ::clock_paths($key) $path
    return $path
  }

  # The tree holds inverters, so the transition at the input follows the
  # sense of the arc
  set best ""
  foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
    if {[lsearch -exact [clock_names $input] $clock] < 0} {
      continue
    }
    set edge [lindex [get_timing_edges -from $input -to $driver] 0]
    if {$edge eq ""} {
      continue
    }
    set input_transition $transition
    if {[get_property $edge sense] eq "negative_unate"} {
      set input_transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
    set time [get_property $input arrival_max_$input_transition]
    if {$best eq "" || $time > [lindex $best 2]} {
      set best [list $input $input_transition $time]
    }
  }
  if {$best eq ""} {
    fail "no input of [get_full_name [get_cells -of_objects $driver]] carries $clock"
  }

  set path [concat [clock_path [lindex $best 0] [lindex $best 1] $clock] \
    [list [path_element $driver $transition] [path_element $pin $transition]]]
  set ::clock_paths($key) $path
  return $path
}

# Segment boundaries: pad output, mux input and output, clock gate CLK and GCLK
proc path_segments {path} {
  set start [lindex $path 0 2]
  lassign [lindex $path 2] pad_pin - pad_end pad_master
  if {![string match sg13g2_IOPad* $pad_master]} {
    fail "first cell on the path to [lindex $path end 0] is $pad_master, not a pad"
  }
  set sink_time [lindex $path end 2]

  set mux 0.0
  set gate_name ""
  foreach element $path {
    lassign $element name transition time master instance direction
    if {[string match $::mux_pattern $instance]} {
      if {$direction eq "input"} {
        set mux_in $time
      } else {
        set mux [expr {$mux + $time - $mux_in}]
      }
    }
    if {$master eq $::gate_master} {
      if {$direction eq "input"} {
        set gate_in $time
        set gate_name $instance
      } else {
        set gate_out $time
      }
    }
  }

  if {$gate_name eq ""} {
    set gate_in  $sink_time
    set gate_out $sink_time
  }
  return [dict create gate_name $gate_name \
    pad   [expr {$pad_end - $start}] \
    mux   $mux \
    tree  [expr {$gate_in - $pad_end - $mux}] \
    gate  [expr {$gate_out - $gate_in}] \
    below [expr {$sink_time - $gate_out}]]
}

proc segment_text {total segments} {
  format "total %.3f pad %.3f mux %.3f tree %.3f gate %.3f below %.3f" $total \
    [dict get $segments pad] [dict get $segments mux] [dict get $segments tree] \
    [dict get $segments gate] [dict get $segments below]
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

set macro_pins [get_pins -hierarchical {*/A_CLK */A_BIST_CLK */B_CLK */B_BIST_CLK}]
puts "macro clock pins [llength $macro_pins]"
if {[llength $macro_pins] != 36} {
  fail "expected 36 macro clock pins"
}

# The register clock pins include 18 of the macro pins, which are counted once
set sinks {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_pins] {
  set name [get_full_name $pin]
  if {![info exists taken($name)]} {
    set taken($name) 1
    lappend sinks $pin
  }
}

set traced_clocks {}
foreach clock {core_clk link_clk} {
  if {[llength [get_clocks -quiet $clock]]} {
    lappend traced_clocks $clock
    set arrival_sum($clock) 0.0
    set sink_count($clock) 0
  }
}

set mismatches 0
foreach pin $sinks {
  set total [get_property $pin arrival_max_rise]
  set clocks [clock_names $pin]
  if {[llength $clocks] == 0 || $total eq "" || $total eq "INF" || $total eq "-INF"} {
    fail "no arrival at [get_full_name $pin]"
  }
  foreach clock $clocks {
    if {[lsearch -exact $traced_clocks $clock] < 0} {
      continue
    }
    set sink [get_full_name $pin]
    set segments [path_segments [clock_path $pin rise $clock]]
    set sum [expr {[dict get $segments pad] + [dict get $segments mux] + [dict get $segments tree] \
      + [dict get $segments gate] + [dict get $segments below]}]
    if {abs($sum - $total) > 0.001} {
      incr mismatches
      if {$mismatches <= 5} {
        puts [format "CLOCK SEGMENTS FAIL: segments of %s add up to %.4f, total %.4f" $sink $sum $total]
      }
    }

    set record [list $total $sink $segments]
    set arrival_sum($clock) [expr {$arrival_sum($clock) + $total}]
    incr sink_count($clock)
    if {![info exists latest($clock)] || $total > [lindex $latest($clock) 0]} {
      set latest($clock) $record
    }
    if {![info exists earliest($clock)] || $total < [lindex $earliest($clock) 0]} {
      set earliest($clock) $record
    }

    set group [list $clock [dict get $segments gate_name]]
    if {![info exists group_count($group)]} {
      set group_count($group) 0
      set group_latest($group) $record
      set group_earliest($group) $total
    }
    incr group_count($group)
    if {$total > [lindex $group_latest($group) 0]} {
      set group_latest($group) $record
    }
    if {$total < $group_earliest($group)} {
      set group_earliest($group) $total
    }
  }
}

# -----------------------------------------------------------------------------
# Report by clock
# -----------------------------------------------------------------------------

set gate_count 0
foreach clock $traced_clocks {
  if {![info exists latest($clock)]} {
    fail "no sink of $clock"
  }
  foreach end {latest earliest} {
    lassign [set ${end}($clock)] total sink segments
    puts [format "segments %-8s %-8s %s %s" $clock $end $sink [segment_text $total $segments]]
  }
  puts [format "segments %-8s mean     total %.3f over %d sinks" $clock \
    [expr {$arrival_sum($clock) / $sink_count($clock)}] $sink_count($clock)]

  # gates by latest sink, then the ungated sinks
  set gates {}
  foreach group [array names group_count] {
    if {[lindex $group 0] eq $clock && [lindex $group 1] ne ""} {
      lappend gates [list [lindex $group_latest($group) 0] $group]
    }
  }
  set groups {}
  foreach entry [lsort -real -decreasing -index 0 $gates] {
    lappend groups [lindex $entry 1]
  }
  incr gate_count [llength $groups]
  if {[info exists group_count([list $clock ""])]} {
    lappend groups [list $clock ""]
  }
  foreach group $groups {
    lassign $group_latest($group) total sink segments
    set spread [expr {$total - $group_earliest($group)}]
    if {[lindex $group 1] eq ""} {
      set label "ungated"
    } else {
      set label "gate [lindex $group 1]"
    }
    puts [format "segments %-8s %s sinks %d spread %.3f latest %s %s" $clock $label \
      $group_count($group) $spread $sink [segment_text $total $segments]]
  }
}

if {$gate_count == 0} {
  fail "no clock gate on any clock path"
}
if {$mismatches > 0} {
  fail "$mismatches paths whose segments miss their total by more than 1 ps"
}
