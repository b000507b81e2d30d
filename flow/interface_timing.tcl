# =============================================================================
# interface_timing.tcl    slack at the pins and output window
# =============================================================================

source flow/settings.tcl

set mode    [setting_from_env MODE   func]
set corner  [setting_from_env CORNER slow]
set report  [setting_from_env INTERFACE_REPORT ""]
set def     $layout_dir/final.def
set spef    $layout_dir/final_rc/$corner.spef
set sdc     [file dirname $sdc_file]/$mode.sdc

proc fail {message} {
  puts "INTERFACE FAIL: $message"
  exit 1
}

array set corner_libs [list slow $slow_libs typ $typical_libs fast $fast_libs]
if {![info exists corner_libs($corner)]} {
  fail "unknown corner $corner"
}
foreach file [list $def $spef $sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# Report lines go to the log and to the report
set lines {}
proc line {text} {
  lappend ::lines $text
  puts $text
}

# -----------------------------------------------------------------------------
# One corner
# -----------------------------------------------------------------------------

read_libraries $corner_libs($corner)
read_def $def

# The extraction scales the capacitance in the C_UNIT line, which read_spef
# honours, so a file with the nominal unit at another corner is refused
set input [open $spef]
set header [read $input 2000]
close $input
if {![regexp -line {^\*C_UNIT ([0-9.]+) PF$} $header -> cap_unit]} {
  fail "no C_UNIT line in $spef"
}
if {[dict exists $corner_rc $corner] && $cap_unit != [dict get $corner_rc $corner]} {
  fail "$spef has C_UNIT $cap_unit PF, corner $corner takes [dict get $corner_rc $corner]"
}
read_spef $spef

read_sdc $sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

line "session $mode $corner  $def  $spef (C_UNIT $cap_unit PF)  $sdc"

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

# Worst slack over every path group, with its start and end, or none
proc worst_path {check args} {
  set worst ""
  set where ""
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$slack > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
  }
  if {$worst eq ""} {
    return [format "%8s" --]
  }
  return [format "%+8.3f  %s" $worst $where]
}

foreach {check label} {max setup min hold} {
  line [format "worst     %-5s %-4s %-5s %-14s %s" $mode $corner $label all [worst_path $check]]
}

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

# Setup takes recovery at the reset pins and hold takes removal
set interfaces [list \
  link_inputs    [list -from [get_ports {link_data[*] link_valid}]] \
  link_reset     [list -from [get_ports link_rst_n]] \
  core_reset     [list -from [get_ports core_rst_n]] \
  report_outputs [list -to   [get_ports {out_data[*] out_valid}]] \
  output_clock   [list -to   [get_ports out_clk]] \
  scan_inputs    [list -from [get_ports {scan_in[*]}]] \
  scan_enable    [list -from [get_ports scan_en]] \
  scan_outputs   [list -to   [get_ports {scan_out[*]}]] \
  bist_flags     [list -to   [get_ports {bist_done bist_fail}]]]

foreach {name arguments} $interfaces {
  foreach {check label} {max setup min hold} {
    line [format "interface %-5s %-4s %-5s %-14s %s" $mode $corner $label $name [worst_path $check {*}$arguments]]
  }
}

# -----------------------------------------------------------------------------
# Output window
# -----------------------------------------------------------------------------

# Arrival times of one report-output path in its full clock report, without
# the clock uncertainty: core_clk pin and data pin on the launch side, core_clk
# pin and out_clk pin on the capture side
proc window_path {check pin} {
  sta::redirect_string_begin
  report_checks -path_delay $check -to [get_ports $pin] -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  puts $text
  set split [string first "data arrival time" $text]
  if {$split < 0} {
    fail "no $check path to $pin"
  }
  set time {\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+}
  set launch [string range $text 0 $split]
  set capture [string range $text $split end]
  if {![regexp -line "^${time}core_clk \\(in\\)" $launch -> launch_clock]
      || ![regexp -line "^${time}[string map {[ \\[ ] \\]} $pin] \\(out\\)" $launch -> data]
      || ![regexp -line "^${time}core_clk \\(in\\)" $capture -> capture_clock]
      || ![regexp -line "^${time}out_clk \\(out\\)" $capture -> out_clock]} {
    fail "clock or data pin missing in the $check report to $pin"
  }
  return [list [expr {$data - $launch_clock}] [expr {$out_clock - $capture_clock}]]
}

# Latest (setup) or earliest (hold) data arrival over the report outputs
proc window_pin {check} {
  set chosen ""
  foreach path_end [find_timing_paths -path_delay $check -to [get_ports {out_data[*] out_valid}] \
                      -group_path_count 100 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    if {$chosen eq "" || ($check eq "max" ? $arrival > $best : $arrival < $best)} {
      set best $arrival
      set chosen [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$chosen eq ""} {
    fail "no $check path to the report outputs"
  }
  return $chosen
}

# Data leaves on the core edge after the one that raises out_clk and is
# captured three core cycles later, so the changes fall at one core period
# plus data delay less clock delay after a rising out_clk
if {$mode eq "func"} {
  set core_period [get_property [get_clocks core_clk] period]
  set out_period  [get_property [get_clocks out_clk] period]
  if {$out_period <= 0} {
    fail "out_clk has no period"
  }

  if {$corner eq "slow"} {
    set pin [window_pin max]
    lassign [window_path max $pin] data clock
    line [format "window    %-5s %-4s %-20s %7.3f  core_clk -> out_clk" $mode $corner "clock early" $clock]
    line [format "window    %-5s %-4s %-20s %7.3f  core_clk -> %s" $mode $corner "data late" $data $pin]
    line [format "window    %-5s %-4s %-20s %7.3f  before rising out_clk" $mode $corner "setup" \
      [expr {$out_period - ($core_period + $data - $clock)}]]
  } elseif {$corner eq "fast"} {
    set pin [window_pin min]
    lassign [window_path min $pin] data clock
    line [format "window    %-5s %-4s %-20s %7.3f  core_clk -> out_clk" $mode $corner "clock late" $clock]
    line [format "window    %-5s %-4s %-20s %7.3f  core_clk -> %s" $mode $corner "data early" $data $pin]
    line [format "window    %-5s %-4s %-20s %7.3f  after rising out_clk" $mode $corner "hold" \
      [expr {$core_period + $data - $clock}]]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

if {$report ne ""} {
  set output [open $report w]
  puts $output [join $lines \n]
  close $output
}
