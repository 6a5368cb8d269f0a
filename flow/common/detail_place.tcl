# Supplies of the cells added since the grid, and the SLVT share

global_connect
source $::env(FLOW_COMMON)/vt_share.tcl
