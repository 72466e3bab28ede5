# change 1 layout settings, by stage

# start
set eco1(start) build/flow/13_eco.odb
set eco1(constraints) build/eco1/project/constraints
set eco1(start_spef) build/flow/13_eco.spef

# placement
# New cells go to the mean of the nets they join. Fillers within this many
# um of that point, and this many rows above and below, are taken out for the
# legalizer and put back where no new cell landed.
set eco1(place_window) 6.0
set eco1(place_rows) 4
set eco1(new_cells) {eco1_* u_apb.cache_disable*}
set eco1(filler_prefix) eco1_fill_

# scan and clock
# A leaf of the clk tree or of the scan enable tree takes the new flop only
# below the block's fan-out limit, and a clock leaf only within this many ps
# of the mean insertion delay of the registers that the flop talks to.
set eco1(fanout_limit) 24
set eco1(latency_window) 15
set eco1(chain_clock) clk
