Change 1: cache disable, as an ECO on the routed 1.0 database
=============================================================

Change 1 adds CONTROL.CACHE_DISABLE (register map, Control). Its RTL is the
patch ``eco/patches/rtl.patch``, and the layout of release 1.1 is the routed
1.0 database edited by the ECO stage (``make eco1``, scripts in
``eco/layout``). This record gives the cause of the method, the edit, the
figures before and after, and what went unchecked.

Cause
-----

The changed registers (the 64 line states, the 64 slot states, the hit and
miss events and the bypass) take their next state from the lookup, whose
worst 1.0 path runs from ``u_cache.retry_line`` through the line-state and
tag multiplexers and the tag compare to a line state (910 of 943 ps at SS).
A new synthesis of the patched RTL would rebuild that whole cone from
unsized gates and move thousands of placed cells. The ECO therefore edits the
routed 1.0 netlist with the smallest change that gives the patched RTL's
next-state functions exactly, register by register.

The edit
--------

The lookup terms are placed on the line-state side. ``eco/find_cut.py``
finds the nets of the routed 1.0 netlist that carry the found line's state
bits, its busy term (valid with readers, or pending) and its stale decode,
by random simulation against the RTL's definitions, and proves each by SAT
over its cone (188 to 566 gates). Substituting the bits themselves would put
a gate on the lookup's longest path, so the edit leaves the bits, the busy
term and the stale decode on their 1.0 loads and cuts three later nets: the
buffered copies of both state bits and the NOR of the stale decode. With
CACHE_DISABLE set, those copies become the busy term, which turns a valid
line without readers into an invalid one (replace and request) and a valid
line with readers or a pending line into a stale one (wait for the lock).

=========================  =====  ============================================
function                   cells  cells
=========================  =====  ============================================
CONTROL flop               2      ``u_apb.cache_disable$_SDFFE_PP0P_``
                                  (SDFHx1), output inverter
write enable, next state   6      NOR2, AND3, NOR2, NAND3, INV, AOI221
APB decode of 0x014        2      INV, OA21 on ``apb_paddr[4]``'s decode load
read term of bit 0         1      AO21 into ``answer_data[0]``
lookup                     4      AO22, AO21 (state bit copies), INV, AOI21
                                  (stale decode)
=========================  =====  ============================================

The flop takes the register name of the patched synthesis, so that the
sign-off command pairs it by name. ``make eco1-edit-equivalence`` proves the
edited netlist equal to the patched RTL, ``make eco1-edit-synth-equivalence``
proves it equal to the patched synthesis register by register, and
``make eco1-edit-fails`` sees both fail on planted faults.

Layout
------

Every 1.0 cell is locked while the 15 new cells are placed at the mean of
their nets' pins. Only the fillers beside a new cell are taken out for the
legalizer; 64 fillers of 1.0 were removed and 10 new ones fill the gaps. The
CONTROL flop joins ``clk`` chain 9 between ``u_apb.drained`` and
``u_cache.g_line[59].readers[5]`` (833 to 834 flops) and the clock leaf
``clknet_leaf_134_clk`` (18 to 19 sinks, 252.6 ps insertion at SS against a
mean of 260.0 ps over the registers it talks to). Its SE pin joins the scan
enable net ``net8718`` (18 to 19 loads). The 35 new or rewired nets were
routed again, and the router also moved two neighbouring nets. Repair in
both modes at SS and FF (setup margin 0, hold margin 10 ps, new nets only)
found nothing to repair. The whole ECO takes about 3.5 minutes on four
threads.

Release 1.1 changes the base layers (15 new cells, fillers) and the wires
and vias of 37 nets on M1 to M7. The power grid on M8 and M9, the pins and
every 1.0 cell and its place are unchanged, so 1.1 is a full mask set.

Figures
-------

=============================================  ==========  ==========
figure                                         1.0         1.1
=============================================  ==========  ==========
setup slack, func SS (layout tool)             +22.3 ps    +6.6 ps
hold slack, FF (layout tool)                   +11.4 ps    +10.5 ps
lookup stage, worst path at SS (stage check)   910.1 ps    935.6 ps
cells added / removed / resized / moved        n/a         15 / 0 / 0 / 0
nets rerouted (sign-off frozen figure)         n/a         37
router violations                              0           0
utilization, routed                            59.6%       59.6%
clk chain 9                                    833         834
=============================================  ==========  ==========

The lookup stage's worst path now runs through ``eco1_found_state1`` or
``eco1_not_stale`` (``retry_line[3]`` to ``g_line[54].state[0]`` at 1112.1
ps arrival in the layout tool, against 1090.3 ps to ``g_line[55].state[1]``
in 1.0). A larger AO22 for the state-bit copy gained nothing, because its
input loads the 1.0 driver. Replacing the AOI21 by a NAND2 and an AND2x4
(with the state-bit gates at x2) left the path at -20.7 ps before repair and
-2.7 ps after four repair buffers, so the edit keeps the small cells.

A first sign-off run of groups frozen, placement, routing, slack, electrical
and clocks on this layout (run ``eco1_layout``, before the nets of the edit
were named apart from its cells) passed all six, with setup +15.5 ps at SS
and hold +10.6 ps at FF.

Unchecked
---------

- The timing of the ECO rests on the same typical SRAM views as 1.0.
- The lookup terms were proved equal by the equivalence checks and the cut
  finder's SAT runs; no gate-level simulation of the edited netlist was run
  other than the sign-off command's own.
