# Scan chains of the top's own flops, by location: 0 to 9 on the core clock, 10 and 11 on the ring clock.
# Each tile's chains are wired in the RTL.

source $::env(FLOW_COMMON)/scan.tcl
scan_stitch {clk {0 1 2 3 4 5 6 7 8 9} ring_clk {10 11}}
