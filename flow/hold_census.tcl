# =============================================================================
# hold_census.tcl    hold cells of a layout by endpoint class
# =============================================================================

source flow/settings.tcl

set input_db [setting_from_env CENSUS_DB $layout_dir/final.odb]
set pattern  [setting_from_env CENSUS_PATTERN {^hold[0-9]+$}]
set report   [setting_from_env CENSUS_REPORT ""]

read_libraries {}
read_db $input_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Endpoint class of one sink pin
proc sink_class {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return sram_input
  }
  if {[$master isPad] || [$master getType] eq "PAD" || [string match "PAD*" [$master getType]]} {
    return output_pad
  }
  set name [$master getName]
  if {[regexp {^sg13g2_s?df} $name] || [regexp {^sg13g2_dl} $name]} {
    switch -glob -- $pin {
      RESET_B { return reset_pin }
      SET_B   { return reset_pin }
      SCD     { return scan_input }
      SCE     { return scan_enable }
      default { return register_data }
    }
  }
  return logic
}

# Walks through repeaters to the first cells that are not repeaters
proc endpoint_classes {inst} {
  set classes {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend classes output_port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_repeater $sink]} {
        if {[lsearch -exact $seen $sink] < 0} {
          lappend seen $sink
          lappend queue $sink
        }
      } else {
        set class [sink_class $iterm]
        lappend classes $class
        if {$class eq "register_data"} {
          lappend ::end_registers $sink
        }
      }
    }
  }
  return [lsort -unique $classes]
}

# Walks back through repeaters to the start of the chain
proc start_class {inst} {
  set current $inst
  for {set depth 0} {$depth < 400} {incr depth} {
    set input NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return none
    }
    if {[llength [$input getBTerms]]} {
      return input_port
    }
    set driver NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {![is_repeater $driver]} {
      set name [[$driver getMaster] getName]
      if {[[$driver getMaster] getType] eq "BLOCK"} {
        return sram_output
      }
      if {[string match "sg13g2_IOPad*" $name]} {
        return input_pad
      }
      if {[regexp {^sg13g2_s?df} $name]} {
        set ::start_register $driver
        return register
      }
      return logic
    }
    set current $driver
  }
  return deep
}

# Top-level clock tap above a register, through the leaf tree's cells
proc clock_tap {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match clock_top_tap_* [$driver getName]]} {
      return [$driver getName]
    }
    set input NULL
    foreach pin {A CLK A0 A1} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

array set count {}
array set area {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set ::start_register NULL
  set ::end_registers {}
  set key "[start_class $inst] -> [join [endpoint_classes $inst] +]"
  if {$::start_register ne "NULL" && [llength $::end_registers]} {
    set start_tap [clock_tap $::start_register]
    set shared 1
    foreach sink $::end_registers {
      if {[clock_tap $sink] ne $start_tap} {
        set shared 0
      }
    }
    append key [expr {$shared ? ", one tap" : ", two taps"}]
  }
  incr count($key)
  set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
  incr total
  set total_area [expr {$total_area + $cell_area}]
}

if {$total == 0} {
  puts "CENSUS FAIL: no cell matches $pattern"
  exit 1
}

set lines {}
foreach key [lsort [array names count]] {
  lappend lines [format "%-60s %6d %10.1f" $key $count($key) $area($key)]
}
lappend lines [format "%-60s %6d %10.1f" total $total $total_area]
puts [join $lines \n]
if {$report ne ""} {
  set output [open $report w]
  puts $output [join $lines \n]
  close $output
}
