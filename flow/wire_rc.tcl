# Layer values from the platform, clock wires as on M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, nearly three times the
# 19 of M5, which gives the tree levels that it doesn't need.
set_wire_rc -clock -layer M5
