# At high effort the repair also wrote logic anew from nearby nets, and on
# the slice's tree stage it fed wb_req_q[34] from wb_req_q[279], which the
# equivalence checks of both the sign-off and eqcheck found. No repair
# rebuilds logic or swaps pins now; sizing and buffering are left.
set_opt_config -keep_logic 1
