# At high effort the repair also wrote logic anew from nearby nets, and on
# the slice's tree stage it fed wb_req_q[34] from wb_req_q[279], which the
# equivalence checks of both the sign-off and eqcheck found. A level that
# sets REBUILD_CONES keeps that repair, and its last netlist is proved
# equal to the RTL like every level's; every other level keeps its logic
# and only sizes and buffers. Cones rebuilt from their own leaves alone
# left the top's proof undecided after 39 minutes, where the full rebuild
# was proved in under one. The database keeps these settings, so each is
# given every time.
if {[info exists ::env(REBUILD_CONES)] && $::env(REBUILD_CONES) eq "1"} {
  set_opt_config -keep_logic 0 -keep_cones 0
} else {
  set_opt_config -keep_logic 1
}
