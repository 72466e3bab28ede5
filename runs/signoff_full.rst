Whole sign-off runs
===================

The first whole run (``signoff run signoff/solleret_itu.toml -j 8 --record``)
read the routed layout with the first port buffers. It was stopped after 40
minutes, once every check but the timing audit had reported, because two of
its findings changed the layout. The lines it printed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 458 s
   ERROR rtl          0 of 1 items passed, 340 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
           read_verilog: yosys exited with 1: rtl/reciprocal.sv:51: ERROR: syntax error, unexpected TOK_ID
   FAIL  electrical   18 of 19 items passed, 1044 s
           fail port_buffers: 11 ports meet logic with no buffer or pad between: apb_paddr[10],
           apb_paddr[11], apb_paddr[1], apb_paddr[5], apb_paddr[6] and 6 more
   PASS  slack        42 of 42 items passed, 1048 s
   PASS  power        4 of 4 items passed, 1802 s
   PASS  routing      6 of 6 items passed, 1823 s
   FAIL  ir           0 of 2 items passed, 2108 s
           fail drop/VDD: 9.2571 % (at most 3), 64.8 mV at u_stash_tag.u_macro (9.475, 99.504)
           fail drop/VSS: 6.7303 % (at most 3), 47.1 mV at u_reorder_flags.u_macro (220.565, 99.12)
   PASS  drc          3 of 3 items passed, 2228 s
   PASS  mutants      2 of 2 items passed, 2238 s

Lock, size, structure, placement, design, grid, crossings, equiv, macros,
bench, parasitics, corners, coverage and gatesim passed as well. Antenna
was not applicable, because the kit has no antenna rules. The DRC deck ran
on 77 of the die's 384 windows of 10 um, as it does on every die of this
size. The router's checker held clock nets to the LEF's spacing, not to
their double spacing rule.

Timing at sign-off's own extraction, worst of both modes:

=======  ==============  ==============
corner   setup           hold
=======  ==============  ==============
SS       +37.9 ps        +26.2 ps
TT       +211.9 ps       +15.6 ps
FF       +260.4 ps       +9.8 ps
=======  ==============  ==============

Layout stage run times on 8 threads for the final layout: clock tree and
repair 53 s, global routing 20 s, detailed routing 27 s, fill 4 s and the
ECO 13 s. The GDS stream takes about 30 s.

Port buffers
------------

Timing repair had taken out the port buffers on eleven inputs, because it
saw no use for them. The buffers are now kept from repair, and the layout
was built again from the tree stage (``runs/table.rst``, port buffers).

Static IR drop
--------------

The power check gave 54.2 mW for the workload, SRAMs included. The drop at
each SRAM's supply pins:

======================  ================  ================
SRAM                    VDD drop          VSS drop
======================  ================  ================
u_stash_tag             64.8 mV (9.3%)    42.5 mV (6.1%)
u_reorder_flags         49.1 mV (7.0%)    47.1 mV (6.7%)
64x256, worst           12.7 mV (1.8%)    11.1 mV (1.6%)
======================  ================  ================

The worst standard cell drops 35 mV on VDD, beside ``u_stash_tag``. The two
64x28 SRAMs are 6 um tall and lie at the west and east edges of the core,
and only their drop is over the limit. The 64x256 SRAMs are 47 um tall and
drop under 2%.

A drop analysis of the power grid stage in OpenROAD, with each SRAM at
1.5 mW, the cells idle, the grid fed over its M9 pins and M8 and M9 given
the extraction rules' resistance (8.4e-3 and 8.9e-3 ohm/um), gives nearly
sign-off's figure, so the SRAM currents alone cause it. The first idea was
that the current of each small SRAM leaves its M4 bars through the one M5
and M6 strap of the 10.8 um grid that crosses it. A trial grid gave the
64x28 SRAMs M5 and M6 straps of their own every 2.16 um, joined to their M4
bars and to M7 within the halo. It made the drop worse, so it was not kept:

===================  ==============  ==============  ==============
VDD drop, SRAMs      u_stash_tag     u_reorder_flags  64x256, worst
===================  ==============  ==============  ==============
sign-off, routed     64.8 mV         49.1 mV         12.7 mV
grid stage, as is    62.9 mV         47.9 mV         12.2 mV
trial straps         66.7 mV         63.7 mV         9.8 mV
===================  ==============  ==============  ==============

The cause is not found yet, and the drop stays listed in
``signoff/pending``.

RTL reader
----------

The rtl check could not read the RTL. Its reader takes 13 unpacked arrays
that are written on more than one clock (``store_*`` in ``ray_datapath.sv``
and ``stage_*`` in ``reciprocal.sv``) as memories and cannot map them, and
its second reader stops at a struct assignment in ``reciprocal.sv``. The
equiv check passed on the same netlist against synthesis. Packed arrays in
those two files would avoid the memory inference. The check stays listed as
a fault of the tool until the RTL changes.

Timing audit
------------

The timing audit, which sign-off runs at SS in each mode, works through the
1,573 ports one at a time. In the first run it took about 4 s a port before
the parasitics were read and about 9 s after, which is some five hours for
the whole block, and it had not finished when the run was stopped.

Second run
----------

The second whole run reads the layout with the port buffers kept. After 27
minutes it had printed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1426 s
   PASS  slack        42 of 42 items passed, 1429 s
   FAIL  ir           0 of 2 items passed, 1556 s
           fail drop/VDD: 9.2423 % (at most 3), 64.7 mV at u_stash_tag.u_macro (9.475, 99.504)
           fail drop/VSS: 6.7283 % (at most 3), 47.1 mV at u_reorder_flags.u_macro (220.565, 99.12)

with lock, size, structure, placement, design, grid, equiv, crossings, lvs,
bench, coverage, macros, power, parasitics and corners passed, and rtl in
error as before. DRC, routing, gatesim, mutants and the timing audit were
still running, so the clock checks and the record are not judged yet.

=======  ==============  ==============
corner   setup           hold
=======  ==============  ==============
SS       +30.7 ps        +25.6 ps
TT       +196.4 ps       +15.2 ps
FF       +253.2 ps       +9.4 ps
=======  ==============  ==============
