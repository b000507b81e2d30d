# =============================================================================
# scan_swap.tcl    flops swapped for their scan twins
# =============================================================================

source flow/settings.tcl

read_libraries $slow_libs
read_db $layout_dir/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable from the core side of its pad
set scan_en_pad [$block findInst u_pad_scan_en]
if {$scan_en_pad eq "NULL"} {
  error "no pad u_pad_scan_en"
}
set scan_en_pin [$scan_en_pad findITerm p2c]
set scan_en_net [$scan_en_pin getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en_core]
  $scan_en_pin connect $scan_en_net
}

# Scan data held low until the chains are stitched
set tie_master [$db findMaster sg13g2_tielo]
set tie        [odb::dbInst_create $block $tie_master scan_data_tie]
set tie_net    [odb::dbNet_create $block scan_data_low]
[$tie findITerm L_LO] connect $tie_net

# =============================================================================
# Swap
# =============================================================================

# The twin has two more pins, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_\d+)$} $master_name -> kind]} {
    continue
  }
  set twin [$db findMaster sg13g2_s$kind]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_en_net
  [$flop findITerm SCD] connect $tie_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "Flops swapped  $swapped"
puts "Flops left     $left"
if {$swapped == 0 || $left > 0} {
  error "scan swap incomplete"
}

write_db $layout_dir/2_scan.odb
