source flow/session.tcl
open_stage 2_macros

# Rows are cut around every macro with its halo, and the endcaps and taps
# go in at the same time.
tapcell -distance $taps(distance) -tapcell_master $taps(master) -endcap_master $taps(master) \
    -halo_width_x $macros(halo) -halo_width_y $macros(halo)

save_stage 3_taps
