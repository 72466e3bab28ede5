source flow/session.tcl
open_stage 11_route

filler_placement $fill(cells)
check_placement

save_stage 12_fill
