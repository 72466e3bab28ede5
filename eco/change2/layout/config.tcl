# change 2 layout settings, by stage

# start
# The routed database of the level that the change goes on, and its
# constraints, come from the make rules of that level.
set change2(start) $::env(ECO2_START)
set change2(constraints) $::env(ECO2_CONSTRAINTS)

# edit
# The acknowledge's next state loses the core reset term. Its gate keeps its
# cell and place, and the input that took the reset takes the synchronized
# request instead, which the gate already reads.
set change2(register) {u_apb.acknowledge$*}
set change2(reset_source) {u_core_reset.stage\[2\]$*}
set change2(request_source) {u_apb.u_request_sync.second_stage$*}
