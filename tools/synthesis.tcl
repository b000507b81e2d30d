# =============================================================================
# synthesis.tcl    gatesyn script for the occupancy chip
# =============================================================================

# Arguments: file list, SDC, output folder
lassign $argv file_list sdc_file out_dir
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synthesis.tcl FILE_LIST SDC OUT_DIR"
}
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_cells slow_1p08V_125C
set corner_pads  slow_1p08V_3p0V_125C

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The standard cells come first, since the first Liberty sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$corner_pads.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$corner_cells.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$corner_cells.lib

# Wires come from the LEF, not from the Liberty's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads are never used as buffers. The clock gates and dfrbp_2 are barred as
# in the layout flow, so that placement finds no cell it would not choose.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_channel

read_rtl -top occupancy_chip {*}$sources

# -----------------------------------------------------------------------------
# Registers and kept cells
# -----------------------------------------------------------------------------

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# Pads, clock gates and the clock mux stay as the RTL instantiates them. An
# enable that is always on would otherwise remove its gate.
set kept_cells [get_cells -hierarchical -filter \
    "ref_name =~ sg13g2_IOPad* || ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2 || ref_name == sg13g2_mux2_1"]
if {[llength $kept_cells] == 0} {
    error "no pad, clock gate or clock mux instance found"
}
set_dont_touch $kept_cells

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------

read_sdc $sdc_file

synthesize -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Netlist and reports
# -----------------------------------------------------------------------------

write_netlist $out_dir/occupancy_chip.v
write_register_record $out_dir/registers.tsv

report_cell_usage -flat > $out_dir/cells.txt
report_design_area >> $out_dir/cells.txt
report_results > $out_dir/results.txt
report_worst_slack -max > $out_dir/timing.txt
report_checks -path_count 20 >> $out_dir/timing.txt
