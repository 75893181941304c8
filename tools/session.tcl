# At high effort the repair also writes logic anew from nearby nets, and
# that mode wires loads to the wrong nets: on the slice's tree stage it fed
# wb_req_q[34] from wb_req_q[279], and on the top's it fed the hold path of
# u_port1.u_w_input.skid_data[25] from a far-memory register. The
# equivalence checks found both. A level that sets REBUILD_CONES rebuilds
# cones from their own leaves alone, and every other level keeps its logic
# and only sizes and buffers. The database keeps these settings, so each
# is given every time.
if {[info exists ::env(REBUILD_CONES)] && $::env(REBUILD_CONES) eq "1"} {
  set_opt_config -keep_logic 0 -keep_cones 1
} else {
  set_opt_config -keep_logic 1
}
