Power grid over the small SRAMs
===============================

The first whole sign-off run failed the static IR drop on both rails, at the
two 64x28 SRAMs:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2108 s
           fail drop/VDD: 9.2571 % (at most 3), 64.8 mV at u_stash_tag.u_macro (9.475, 99.504)
           fail drop/VSS: 6.7303 % (at most 3), 47.1 mV at u_reorder_flags.u_macro (220.565, 99.12)

Cause
-----

A 64x28 SRAM is 6 um tall, and the core grid puts one strap of each net on
M5 and M6 every 10.8 um. The current files of the second whole run, which
has the same grid, show the path of ``u_stash_tag`` on VDD. All eight M4
bars feed one M5 strap (x 10.26 um). That strap reaches a single M6 strap at
the macro's south edge (3.0 mA), which runs 8 um to the M7 strap at x 18.36
um. The M7 strap then carries the current 7 um north to the nearest M8
strap. The VSS path of ``u_reorder_flags`` has the same form. The 64x256
SRAMs meet several straps of each net and dropped 1.4 to 1.8%.

In the same files 6.4 mA flows through the M4 to M5 vias of each SRAM,
not the 2.1 mA of 1.5 mW alone. That is the SRAM's workload power (about
3.0 mW) with the 1.5 mW added.

Fix
---

Three changes are made to the grid, in ``flow/grid.tcl`` and the grid
section of ``flow/config.tcl``.

The 64x28 SRAMs get a macro grid of their own (``small_memories``). It has
M5 straps every 2.16 um and M6 straps every 1.536 um, so every M4 bar has
six or seven vias to M5 on each net and there are four M6 straps of each
net. The grid is joined to the M4 bars, between M5 and M6, and to M7 with
the cut pitch of the core grid.

The M7, M8 and M9 straps go from 21.6 to 10.8 um for each net. With M7 at
that pitch both SRAMs have an M7 strap of each net above them. Macro grid
straps are not extended reliably into the halo to reach an M7 strap beside
the macro: only one M6 strap of the net was extended, and with M7 at 21.6
um the VDD net of the small grid was left open. With M8 at 10.8 um an M8
strap of each net crosses each small SRAM. M8 and M9 carry no signals, so
the denser straps there cost no routing tracks.

The M5 straps of the core grid are widened from 0.12 to 0.216 um, the next
width that the kit allows. The cells of the north bus stage region draw
their current along the M5 straps between two M6 straps 10.8 um apart, and
with 0.12 um straps they dropped 2.0% on VSS after the other two changes.
The wider straps take about 2% more of the M5 tracks.

Estimate
--------

The drop was estimated with analyze_power_grid in a session of its own. The
SRAMs drew 4.5 mW each, and M8 and M9 were given 0.01 by set_layer_rc. The
sources were points every 1.08 um along the M9 pin shapes. Two powers were
used for the cells. For the workload rows, the cell power that the second
whole run wrote to its instance table was applied to the routed layout
(``13_eco``), with the grid rebuilt by the old or the new commands. The
default rows use default activity on placed layouts (``8_detail``). The old
one is that of the current flow, and the new one is a copy carried from
``3_taps`` through the new grid stage, placement, the clock tree and global
routing.

On the old grid the workload estimate found the worst standard cell where
sign-off did (34.6 mV against 34.0 mV, ``port_buffer9649``). It read the
SRAMs higher than sign-off (85.1 mV against 64.7 mV at ``u_stash_tag``), so
it errs on the safe side.

=========================  ============  ============  ============  ============
estimate                   SRAM, VDD     SRAM, VSS     cell, VDD     cell, VSS
=========================  ============  ============  ============  ============
second whole run           64.7 mV       47.1 mV       34.0 mV       24.0 mV
workload, routed, old      85.1 mV       70.3 mV       34.6 mV       30.8 mV
workload, routed, new      8.9 mV        7.6 mV        8.0 mV        10.8 mV
default, placed, old       87.3 mV       71.5 mV       124.5 mV      93.7 mV
default, placed, new       8.9 mV        7.6 mV        71.2 mV       69.8 mV
=========================  ============  ============  ============  ============

The worst SRAM is ``u_stash_tag`` on VDD and ``u_reorder_flags`` on VSS in
every row. With the new grid that is 1.26% and 1.08% of 0.7 V. The worst
cell under the workload is 1.14% on VDD and 1.54% on VSS. The latter is
``port_buffer9008`` (x 118.3 um, y 138.8 um) in the north bus stage region,
which dropped 15.5 mV in the second whole run. Without the wider M5 straps
it read 14.2 mV.

With default activity, one tile of 23 by 15 um at x 161 to 184 um and y 122
to 138 um draws 17 mA, and the cells around it drop 124 mV on the old grid
and 71 mV on the new one.
Under the workload sign-off reads 5 to 8 mV there, so that figure comes from
the activity and not from the grid. The SRAM figures of the placed copy
match those of the rebuilt grid, so the grid stage builds the grid that was
estimated.

Routing
-------

Global routing of the copy, after the clock tree stage, ends with overflow
on 25 gcell edges, and the current flow with overflow on 33. M7 lost 7% of
its capacity to the denser straps and M5 2%:

=======  =================  =================
layer    current grid       new grid
=======  =================  =================
M2       0                  2
M3       5                  8
M4       0                  4
M5       3                  0
M6       15                 9
M7       10                 2
total    33                 25
=======  =================  =================

The overflow was not 0 before the change either. A copy with the new grid
but 0.12 um M5 straps ended with 36, so the count moves by about ten with
each new placement. The tightest area is the same in all three (x 118.6 to
122.0 um, y 88.9 um, 108 to 109%).

Not checked
-----------

* Detailed routing, pin access and DRC were not run on the new grid. On
  ``u_stash_tag`` the last M5 strap of the macro grid stands 0.48 um from
  the pin edge.
  The V6 vias of the macro grid use the core grid's cut pitch of 0.078 um,
  which has not yet been checked against the deck on these vias.
* The new grid has about twice as many V7 and V8 arrays. These were not
  checked by the deck.
* The sign-off ir check was not run on the new grid. The figures above are
  estimates only.
* Timing after the change was not checked.
* The specification gives the M7 straps as 0.544 um every 21.6 um per net,
  and must change with this grid. The parent block must accept M9 pins every
  10.8 um.
* The hot spot in the north bus stage region (2.02% on VSS in the estimate)
  would need more M6 near the core's north edge. M6 is the most congested
  layer, so that was not tried.

Sign-off result
---------------

The layout with the new grid, built from commit 9c594e5, was judged by the
sign-off command with every check but those that wait for its timing audit
(``build/signoff/layout``). The drop is now well inside the limit:

.. code-block:: text

   VDD  Worstcase IR drop: 8.53e-03 V   Percentage drop  : 1.22 %
   VSS  Worstcase IR drop: 9.20e-03 V   Percentage drop  : 1.31 %
   PASS  power        4 of 4 items passed, 1627 s
   PASS  routing      6 of 6 items passed, 1856 s
   PASS  gatesim      24 of 24 items passed, 1916 s
   PASS  drc          3 of 3 items passed, 2156 s

=========  ==============  ==============
rail       before          after
=========  ==============  ==============
VDD        9.26%           1.22%
VSS        6.73%           1.31%
=========  ==============  ==============

The new via arrays of the small-SRAM grid pass the DRC deck. The same run
failed one fan-out item (a clock leaf with 25 loads, from the
way the tree stage joins the SRAM clock pins) and could not prove 564
registers in the rtl check. Both are listed in ``signoff/pending``.
