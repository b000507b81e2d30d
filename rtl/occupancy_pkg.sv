// ============================================================================
// occupancy_pkg.sv    build constants of the occupancy processor
// ============================================================================

package occupancy_pkg;

  // peak records a report can carry; set from the first synthesis
  localparam int PEAK_COUNT = 32;

endpackage
