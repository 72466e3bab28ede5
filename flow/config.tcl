# design
set design(top) solleret_itu
set design(platform) $::env(FLOW_HOME)/platforms/asap7
set design(site) asap7sc7p5t
set design(vts) {L SL}
set design(macros) {fakeram7_64x256 fakeram7_64x28}
set design(func_sdc) constraints/func.sdc
# the kit's thinnest cells crowd the pins, as in synthesis
set design(dont_use) {*x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
# The outline was frozen with the RTL (specification, Floorplan and clocking):
# the 54% target and the 1.5:1 aspect sized it once from the netlist of that
# freeze, and from then on die and core are fixed numbers in um (x0 y0 x1 y1).
# The floorplan stage reports the utilization that each netlist gives in this
# outline and stops when it leaves the band, which runs from 2.7 points below
# to 2.3 points above the 54.7% of the freeze: below it the outline wastes
# area, above it the cells have less room than any layout closed here (repair,
# the clock tree and hold buffers add some 6 points by routing).
set floorplan(utilization) 0.54
set floorplan(aspect) 1.5
set floorplan(die) {0 0 230.04 153.36}
set floorplan(core) {2.16 2.16 227.88 151.2}
set floorplan(utilization_band) {0.52 0.57}
# Core edges on a multiple of 2.16 um (8 rows, 45 M4 tracks) keep the pins of
# macros that touch the top or bottom edge on M4 tracks.
set floorplan(core_space) 2.16
set floorplan(row_group) 8

# macros
set macros(halo) 2.0
set macros(channel) 10.0
set macros(edge_keepout) 14.0
set macros(stash) {u_stash_ray u_stash_tag}
set macros(reorder) {u_reorder_result u_reorder_flags}
set macros(record_west) {u_record0 u_record1}
set macros(record_east) {u_record2}

# pins
# the plan's band of x 90 to 115 um in a 199 um core, as shares of the core width
set pins(bus_band_centre) 0.515
set pins(bus_band_width) 25.0
set pins(bus_layers) {M5 M7}
set pins(vertical_layers) {M5 M7}
set pins(horizontal_layers) {M4 M6}
set pins(corner_keepout) 1.0

# taps
set taps(master) TAPCELL_ASAP7_75t_L
set taps(distance) 25

# power grid
set grid(power_pins) {^VDD$}
set grid(ground_pins) {^VSS$}
set grid(rail_width) 0.018
# M5 takes only the widths that the kit lists, and 0.216 um is the next above 0.12
set grid(m5_width) 0.216
set grid(m5_pitch) 10.8
set grid(m6_width) 0.288
set grid(m6_pitch) 10.8
# pdngen builds no via stack from M6 to M8, so M7 straps join them. At 10.8 um
# each 64x28 SRAM has an M7 strap of either net above it.
set grid(m7_width) 0.544
set grid(m7_pitch) 10.8
set grid(m8_width) 1.6
set grid(m8_pitch) 10.8
set grid(m9_width) 1.6
set grid(m9_pitch) 10.8
# cut pitches that keep pdngen's via arrays inside the deck's V6 and V8 spacing
set grid(m6_m7_cut_pitch) 0.078
set grid(m8_m9_cut_pitch) 0.114
set grid(pin_layers) {M8 M9}
# straps over the 64x28 SRAMs
set grid(small_macros) fakeram7_64x28
set grid(small_m5_pitch) 2.16
set grid(small_m5_offset) 1.08
set grid(small_m6_pitch) 1.536
set grid(small_m6_offset) 0.384

# routing
set routing(signal) M2-M7
set routing(clock) M4-M7
set routing(supply) {M8 M9}

# scan
set scan(clk_chains) 16
set scan(pclk_chains) 1
# synchronizer stages stay plain flops and join no chain
set scan(plain_flops) {*_sync.*_stage*}
set scan(swap) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# global placement
set place(density) 0.62
# The bus stages keep to the ends of the band, so that the long wire across
# the die is the stage-to-stage path, which has the whole period. Each
# region holds 288 scan flops (105 um2) at about a third of its area.
set place(bus_stages) {u_bus.south_stage* south u_bus.north_stage* north}
set place(bus_region_height) 12.0

# detailed placement and repair
set repair(setup_margin) 0
set repair(max_utilization) 80

# clock tree
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# A gate's leaf buffer adds its delay to the gated branch, which the tree
# builder balances only coarsely: on BUFx4 the slot gates' flops arrived up to
# 55 ps after the mean at SS, over the 47 ps allowed to port registers. On
# BUFx4 a gate's 22 flops also read 60.3 ps of slew at TT.
set cts(small_buffer) BUFx8_ASAP7_75t_L
set cts(small_buffer_loads) 16
set cts(leaf_buffer) BUFx12f_ASAP7_75t_L
set cts(port_buffer) BUFx2_ASAP7_75t_L
# Port registers must stay within 30 ps of the mean arrival, so the builder
# may spend no more than that on skew.
set cts(max_skew) 30
set cts(max_slew) 60
set cts(wire_layer) M5
# The router keeps no double width on ASAP7 (the cuts below would have to
# grow with the metal), and such a rule was written as plain tapered wire
# without its spacing, so clock wires take double spacing alone.
set cts(ndr) {clock_spaced 1 2}
set cts(macro_clock_pin) clk
# a clock gate this far from its trunk driver, in um, gets a buffer of its own
set cts(twin_distance) 50
set cts(hold_margin) 10

# global routing
# the platform's own share of each signal layer kept back for the router
set groute(adjustment) 0.25

# fill
# plain fillers alone, because decap cells placed after routing can break
# spacing to the wires
set fill(cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# routed design ECO
# The ECO repairs only when the extracted slack is under these margins.
set eco(setup_margin) 0
set eco(hold_margin) 10
