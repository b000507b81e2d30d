# =============================================================================
# digests.sha256    digests of release 1.1's netlist and layout
# =============================================================================
#
# The files beside this one are generated from commit 73cf1b5, release 1.1:
# occupancy_chip.v.gz is its synthesized netlist, compressed by gzip -9 -n,
# and constraints/ holds its constraint files as they were. make
# base-sources-check synthesizes that commit again, compares the netlist
# with the digest below and the constraints with the commit's. The DEF and
# GDS digests are those of release 1.1's final layout, which the base of
# release 1.2 must match byte for byte.

5849f6fe3fb94fae95ce13c8375fc7623fe933ff77a1116592933248f2e80b3c  netlist
5039dfe3c83c2be1cb3712502feb462844d4e2aaf2b38c21a2fead9e8075cbf2  final.def
2b87d9a87aed2aae40dd9b5b2061b412f7e0f24f7d19998d481b36395eea2b19  final.gds
