# =============================================================================
# release_1_1.sha256    digests of release 1.1's netlist and layout
# =============================================================================
#
# release_1_1.v.gz is a generated file: the synthesized netlist of commit
# 73cf1b5, release 1.1, compressed by gzip -9 -n. make base-netlist-check
# synthesizes that commit again and compares it with the digest below. The
# DEF and GDS digests are those of release 1.1's final layout, which the
# base of release 1.2 must match byte for byte.

5849f6fe3fb94fae95ce13c8375fc7623fe933ff77a1116592933248f2e80b3c  netlist
5039dfe3c83c2be1cb3712502feb462844d4e2aaf2b38c21a2fead9e8075cbf2  final.def
2b87d9a87aed2aae40dd9b5b2061b412f7e0f24f7d19998d481b36395eea2b19  final.gds
