# Wire parasitics for estimation

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and M5 at about 19 to 20.
set_wire_rc -clock -layer M5
