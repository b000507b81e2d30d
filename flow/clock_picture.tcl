# =============================================================================
# clock_picture.tcl    image of the clock's top level
# =============================================================================

source flow/settings.tcl

set def_file   [setting_from_env CLOCK_PICTURE_DEF $layout_dir/final.def]
set image_file [setting_from_env CLOCK_PICTURE     $layout_dir/clock_top.png]

read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
read_lef $bond_pad_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
if {[$block findInst clock_top_root] eq "NULL"} {
  error "clock_picture: no clock_top_root in $def_file"
}

# Kinds of top-level cell and net, by highlight group. Delay cells sit next
# to their taps, and their dots are smaller and drawn last to leave the taps
# visible.
set clock_kinds {
  0 green   12 {^clock_top_(root|node_\d+|rib_\d+)(_clock)?$} "root, spine and ribs"
  1 yellow  10 {^clock_top_tap_(\d+|link)(_clock)?$}        "region and link taps"
  2 cyan    10 {^clock_top_tap_macro\d+(_clock)?$}          "SRAM taps"
  3 magenta 6  {^clock_top_delay}                           "balance delay cells"
}

# Highlight groups and labels exist only in the GUI, so the image is drawn
# in a hidden one. Its errors stop the script, but a GUI that fails to start
# does not, hence the check for the file afterwards.
file delete -force $image_file
gui::show {
  # Floorplan dimmed
  gui::set_display_controls "Layers/*" color "#40404050"
  foreach kind {Signal Clock Reset "Tie off" Scan Analog} {
    gui::set_display_controls "Nets/$kind" visible false
  }
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/StdCells/*/*" visible false
  foreach kind {"Fill cell" Endcap Welltap "Tie high/low" Antenna} {
    gui::set_display_controls "Instances/Physical/$kind" visible false
  }
  gui::set_display_controls "Misc/Instances/Names" visible false

  # Top-level cells and wires
  set micron [$block getDbUnitsPerMicron]
  foreach {group color size pattern label} $clock_kinds {
    foreach net [$block getNets] {
      if {[regexp $pattern [$net getName]]} {
        gui::highlight_net [$net getName] $group
      }
    }
    # Each cell gets a dot, because a buffer is a pixel or two wide here
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] $group
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        add_label -position [list $x $y] -color $color -size $size "\u25cf"
      }
    }
  }

  # Legend, right of the die
  set die   [$block getDieArea]
  set left  [expr {[$die xMax] / double($micron) + 60}]
  set top   [expr {[$die yMax] / double($micron)}]
  add_label -position [list $left $top] -anchor "top left" -color white \
    "Clock top level, [file tail $def_file]"
  foreach {group color size pattern label} $clock_kinds {
    add_label -position [list $left [expr {$top - 80 * ($group + 1)}]] \
      -anchor "top left" -color $color "\u25cf $label"
  }
  add_label -position [list $left [expr {$top - 400}]] -anchor "top left" \
    -color gray "Leaf trees and signal nets hidden"

  save_image -area [list -20 -20 [expr {$left + 700}] [expr {$top + 20}]] \
    -width 1600 $image_file
} false

if {![file exists $image_file]} {
  error "clock_picture: no image written to $image_file"
}
