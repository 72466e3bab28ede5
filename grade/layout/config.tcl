# 1.15 GHz grade settings, by stage

# start: the routed 1.1 database and its slow-corner wires
set grade(start) build/eco1/layout/7_finish.odb
set grade(start_spef) build/eco1/final/solleret_itu_ss.spef
set grade(constraints) build/eco1/project/constraints
set grade(period) 869

# threshold swap
# Cells on the worst path into each end below the margin go from LVT to SLVT,
# round by round, until the ends meet it or no LVT cell is left on them.
# Clock-tree cells and clock gates keep their threshold, so that the skew at
# the port registers stays where 1.1 put it.
set grade(setup_margin) 10
set grade(swap_rounds) 20
set grade(from_vt) _ASAP7_75t_L
set grade(to_vt) _ASAP7_75t_SL
set grade(slvt_cap) 0.25

# hold
# Hold is repaired at FF to the same margin as the 1.1 stages, so that the
# integrator keeps the few ps that flat timing loses against the block alone.
set grade(hold_margin) 10
set grade(hold_corner) ff
set grade(filler_prefix) grade_fill_
