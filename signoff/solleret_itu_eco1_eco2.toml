include = "signoff/solleret_itu_eco1_eco2.limits.toml"
design = "build/eco1_eco2/design.json"

# Twice every tool's time-out. The timing audit of the shift mode at SS took
# 41 to 50 min in the 1.2 release build's make signoff and passed its 60 min
# time-out there, but in the --release run after it the same audit was cut
# off unfinished at 60 min with the whole run about 30% slower, which left
# the audit checks (sdc, constrained, exceptions, clocks) with no verdict.
patience = 2

[files]
synth = "build/eco1_eco2/synth/solleret_itu.v"
def = "build/eco1_eco2/final/solleret_itu.def"
gds = "build/eco1_eco2/final/solleret_itu.gds"

# Change 2 against the routed 1.1 database is a metal-only edit: the
# next-state gate of the acknowledge keeps its cell and place, and its input
# that took the core reset takes the synchronized request, which the gate
# already reads. Every cell, place and the clock tree are kept.
[frozen]
start = "build/eco1/final/solleret_itu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# The ECO's own targets, from the size of the change (specification, Change
# 2): no cell is added, removed, resized or moved. Two nets change their
# pins (the reset net loses the gate's input, the request net gains it), and
# the router may move up to three neighbouring nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

[[mode]]
name = "func"
sdc = ["build/eco1_eco2/project/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1_eco2/project/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin clears only its own three-stage synchronizer, whose last stage resets the domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers are held by their pins and take no part in the chains; the chains carry no reset"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "APB request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge"]
reason = "core acknowledge into the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reset_notice"]
reason = "copy of the core reset into the APB domain, which answers with PSLVERR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_select", "u_apb.held_write", "u_apb.held_wdata"]
reason = "address, write flag and write data, held by the APB side while the request is up and read by the core only once the request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_data", "u_apb.answer_error"]
reason = "read data and error, held by the core while the acknowledge is up and taken by the APB side only once the acknowledge is seen"

# hand-off views
[[rebuilt]]
committed = "views/eco1_eco2/solleret_itu.lef"
built = "build/eco1_eco2/handoff/solleret_itu.lef"

[[rebuilt]]
committed = "views/eco1_eco2/solleret_itu_ss.lib"
built = "build/eco1_eco2/handoff/solleret_itu_ss.lib"

[[rebuilt]]
committed = "views/eco1_eco2/solleret_itu_ff.lib"
built = "build/eco1_eco2/handoff/solleret_itu_ff.lib"

[[rebuilt]]
committed = "views/eco1_eco2/solleret_itu_shift_ss.lib"
built = "build/eco1_eco2/handoff/solleret_itu_shift_ss.lib"

[[rebuilt]]
committed = "views/eco1_eco2/solleret_itu_shift_ff.lib"
built = "build/eco1_eco2/handoff/solleret_itu_shift_ff.lib"

[[rebuilt]]
committed = "views/eco1_eco2/stage_delays.txt"
built = "build/eco1_eco2/handoff/stage_delays.txt"

[[rebuilt]]
committed = "views/eco1_eco2/fanout.txt"
built = "build/eco1_eco2/handoff/fanout.txt"
