source flow/session.tcl
open_stage 3_taps

add_global_connection -net VDD -pin_pattern $grid(power_pins) -power
add_global_connection -net VSS -pin_pattern $grid(ground_pins) -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $grid(pin_layers)
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -pitch $grid(m5_pitch) -offset [expr {$grid(m5_pitch) / 4}]
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -pitch $grid(m6_pitch) -offset [expr {$grid(m6_pitch) / 4}]
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) -pitch $grid(m7_pitch) -offset [expr {$grid(m7_pitch) / 4}]
add_pdn_stripe -grid core -layer M8 -width $grid(m8_width) -pitch $grid(m8_pitch) -offset [expr {$grid(m8_pitch) / 4}]
add_pdn_stripe -grid core -layer M9 -width $grid(m9_width) -pitch $grid(m9_pitch) -offset [expr {$grid(m9_pitch) / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid(m8_m9_cut_pitch)

# The fakeram supply pins are M4 bars across the whole macro, and the M5
# straps that pass over it take them.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macros(halo)
add_pdn_connect -grid memories -layers {M4 M5}

# A 64x28 SRAM is only 6 um tall, and the core straps cross it once on M5 and
# once on M6, which left its whole current to a single via stack. Its own
# straps put several vias on every M4 bar and meet the M7 straps of both
# nets above the macro.
define_pdn_grid -name small_memories -voltage_domains CORE -macro -cells $grid(small_macros) -halo $macros(halo)
add_pdn_stripe -grid small_memories -layer M5 -width $grid(m5_width) -pitch $grid(small_m5_pitch) -offset $grid(small_m5_offset)
add_pdn_stripe -grid small_memories -layer M6 -width $grid(m6_width) -pitch $grid(small_m6_pitch) -offset $grid(small_m6_offset)
add_pdn_connect -grid small_memories -layers {M4 M5}
add_pdn_connect -grid small_memories -layers {M5 M6}
add_pdn_connect -grid small_memories -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)

pdngen

# every supply pin on its net, and each net in one piece
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_grid
