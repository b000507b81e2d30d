# =============================================================================
# occupancy_chip.toml    sign-off configuration of the occupancy chip
# =============================================================================

include = "signoff/occupancy_chip.limits.toml"
design  = "design.json"

# A layout of the flow's own stages can stand in with -D layout=PATH
[vars]
layout = "build/layout/final.def"

[files]
synth = "build/synth/occupancy_chip.v"
def   = "$layout"
gds   = "build/layout/final.gds"

# -----------------------------------------------------------------------------
# Views: the LEFs that the layout is built from, pads included
# -----------------------------------------------------------------------------

[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# -----------------------------------------------------------------------------
# Corners: the kit's three, with the pads' Liberty beside the cells
# -----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# The grid model corrupts a read of the word that the other port writes on
# the same edge, where the kit's model returns the old word.
[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Link FIFO, link to core
[[crossing]]
scheme = "synchroniser"
from   = ["*.u_fifo.write_gray", "*.u_fifo.overflow_gray", "*.u_fifo.write_in_reset"]
reason = "Gray write pointer, Gray overflow count and the write-side reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*.u_fifo.g_entry*.entry_data"]
reason = "FIFO words are read only behind the synchronized write pointer"

# Release toggle of a burst that a reset left running
[[crossing]]
scheme = "synchroniser"
from   = ["*.u_link_receiver.burst_release"]
reason = "toggle through a two-flop synchronizer and one more flop, cleared by the core reset alone"

# Link reset flag, read by the parser in the first cycle that shows the
# reset
[[crossing]]
scheme = "qualified"
from   = ["*.u_link_receiver.capture_pending"]
reason = "held while the link domain is in reset, and read only in the cycle that the FIFO's reset synchronizer first shows the reset"

# Link FIFO, core to link
[[crossing]]
scheme = "synchroniser"
from   = ["*.u_fifo.read_gray"]
reason = "Gray read pointer through a two-flop synchronizer"

# Reset pins and the BIST hold
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "link_rst_n", "*.bist_hold"]
modes  = ["func", "bist"]
reason = "asserted at once and released through the reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "link_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives every reset from the pins"

# -----------------------------------------------------------------------------
# Scan outputs outside scan mode
# -----------------------------------------------------------------------------

# Held low in func and bist, where scan_mode is held at 0, so they carry no
# path. The zero output delay of the constraints only marks them as
# constrained.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "bist"]
output_ns = [0.0, 0.0]

# -----------------------------------------------------------------------------
# Board drivers
# -----------------------------------------------------------------------------

# The matcher and the tester drive every input through a 16 mA output pad
[[timing.port]]
name   = ["*"]
driver = "sg13g2_IOPadOut16mA"

# -----------------------------------------------------------------------------
# Output pads
# -----------------------------------------------------------------------------

# The board's 5 pF lies above the 2.1 pF limit of the output pads' Liberty,
# whose delay tables reach 15 pF.
[[timing.macro_pin]]
name   = ["u_pad_out_*/pad", "u_pad_scan_out_*/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the 5 pF board load is within the output pad's delay tables, above its 2.1 pF max_capacitance"

# -----------------------------------------------------------------------------
# Power window
# -----------------------------------------------------------------------------

[power]
from_ns = "virus_from_ns"
to_ns   = "virus_to_ns"

# Feed points, printed by flow/power_sources.tcl from the final layout: the
# ring point nearest each core supply pad, and each I/O supply pad's pin.
sources.VDD = [["TopMetal1", 2779.16, 1424.00], ["TopMetal1", 2779.16, 2093.00], ["TopMetal2", 1087.00, 358.12], ["TopMetal2", 2337.00, 358.12], ["TopMetal1", 358.12, 852.00], ["TopMetal1", 358.12, 2687.00]]
sources.VSS = [["TopMetal1", 2764.16, 1514.00], ["TopMetal1", 2764.16, 2183.00], ["TopMetal2", 1177.00, 373.12], ["TopMetal2", 2607.00, 373.12], ["TopMetal1", 373.12, 942.00], ["TopMetal2", 373.12, 2760.50]]
sources.IOVDD = [["TopMetal2", 2937.50, 844.00], ["TopMetal2", 762.00, 2937.50], ["TopMetal2", 2374.00, 2937.50], ["TopMetal2", 762.00, 199.50], ["TopMetal2", 2427.00, 199.50], ["TopMetal2", 199.50, 762.00]]
sources.IOVSS = [["TopMetal2", 2930.00, 1604.00], ["TopMetal2", 2930.00, 2374.00], ["TopMetal2", 1568.00, 2930.00], ["TopMetal2", 1437.00, 207.00], ["TopMetal2", 207.00, 1607.00], ["TopMetal2", 207.00, 2507.00]]
