# Scan flops

source $::env(FLOW_COMMON)/scan.tcl
scan_swap scan_en
