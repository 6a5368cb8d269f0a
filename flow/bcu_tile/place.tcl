# Scan chains, by location: 0 and 1 on the core clock, 2 and 3 on the ring clock

source $::env(FLOW_COMMON)/scan.tcl
scan_stitch {clk {0 1} ring_clk {2 3}}
