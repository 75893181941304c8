source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, nearly three times the
# M5 value. The tree is routed on M5 and above, so time it as M5.
set_wire_rc -clock -layer M5

# the router's own settings, read by every stage
if {[info exists ::env(PNR_SESSION_TCL)]} {
  source $::env(PNR_SESSION_TCL)
}
