Solleret-ITU integration notes
==============================

Solleret-ITU is delivered as one flat hard macro, ``solleret_itu``, for the
ASAP7 kit. One instance sits in the ray-tracing core of each SM. It connects
to traversal on the west edge, to the result consumer on the east edge, to
the SM's L1 on the south edge and to the APB bus on the north edge, and it
carries the SM's L1 return bus from south to north. The macro is built with
one dot-product unit (``DOT_UNITS`` = 1). A build with two is possible, and
the README names the value of the delivered views. The ports, their
handshakes and the outcome of every case in which requests meet are given in
the Solleret-ITU interface document, and the registers in the register map.

Clocks and port budgets
-----------------------

==========  ========  ==================================================
clock       period    use
==========  ========  ==================================================
``clk``     943 ps    everything but the APB slave, including the bus
                      pass-through
``pclk``    5 ns      APB slave, asynchronous to ``clk``
==========  ========  ==================================================

Clock uncertainty is 30 ps for setup and 8 ps for hold. Setup is met at SS
(0.63 V, 100 C) with OCV, and hold at SS and FF. ``clk`` and ``pclk`` may
stand in any phase relation, and the block has no timed path between them.
Both crossings are inside the block.

The input and output delays of each port, given in the interface document
(Port timing), are the top's share of the path. They count from the mean
clock arrival at the block's registers, so the top aligns its clock at the
neighbouring registers with the block's insertion delay, which the Liberty
views carry. After setup uncertainty, the block keeps this much of the
period for its side of each port:

=================================  ==============================
interface                          inside the block
=================================  ==============================
ray, result                        943 - 30 - 380 = 533 ps
L1 request and response            943 - 30 - 470 = 443 ps
bus pass-through, each end         943 - 30 - 520 = 393 ps
APB                                5000 - 30 - 2500 = 2,470 ps
=================================  ==============================

Inputs are assumed to be driven by a ``BUFx2_ASAP7_75t_L`` and outputs to
drive 10 fF. Minimum external delays are 0, so the block meets hold without
help from the top. In functional mode the scan ports are timed with the ray
port's 380 ps.

Resets and start-up
-------------------

``rst_n`` resets the core domain and ``presetn`` the APB slave. Both are
active low, asserted asynchronously and released through a three-stage
synchronizer inside the block, so either can be released at any time
relative to its clock. The clock must run for three edges before the domain
leaves reset.

At power-up and after every core reset, software must write RECORD_BASE
before rays can flow, and ``ray_ready`` stays low until it has. A write that
ends with PSLVERR must be repeated, because the APB side sees the end of a
core reset a few ``pclk`` cycles late. A core reset clears the cache and both
counters, so no invalidate is needed after it. Software can tell that a
core reset has happened from STATUS bit 0 (BASE_VALID), which reads 0 until
the next base write.

A core reset loses all rays in the unit, and their results do not
appear. Traversal, the result consumer and the L1 must therefore be reset with
the core domain. An APB access in progress at a core reset ends with PSLVERR
unless the core performed it before the reset, and none takes effect after
the reset, so software repeats any access that ended with PSLVERR.

An APB reset alone leaves rays flowing and keeps all registers. A write that
is in progress when ``presetn`` falls may or may not take effect, and
software repeats it.

L1 port
-------

The L1 request and response ports belong to the core reset domain. A core
reset must also cancel the unit's outstanding requests at the L1, and no beat
for a request made before the reset may arrive after it. The unit has no way
to tell such a beat from a beat for a new request to the same line, which it
can make as soon as rays flow again, so a late beat would fill the line with
another instance's record. The unit drops a beat for a line that is not
pending, but this does not cover a line that has been requested again.

Outside reset, the L1 must return exactly three beats for every request it
takes, one of each beat number, with the request's id. Beats may come in any
order and interleave between lines, and the L1 may hold requests back with
``l1_req_ready`` for any time. The unit has at most one outstanding request
per id and at most 64 in all. It takes one beat a cycle, except for single
cycles in which ``l1_rsp_ready`` is low while an issue read has the record
SRAMs. The byte layout of each beat is given in the interface document.

Each request is for the 96 bytes of one instance record, at an address that
is a multiple of 32, so a record can span two of the L1's own lines.

APB
---

The APB slave runs on ``pclk`` and uses PREADY and PSLVERR. Every register
lives in the core domain, so each access raises a request that crosses into
``clk`` through a two-stage synchronizer, is performed there, and returns an
acknowledge through a two-stage synchronizer on ``pclk``. The four-phase
handshake then returns to idle. An access therefore takes several ``pclk``
cycles, and the count varies with the phase of the two clocks. ``clk`` must
run while software makes accesses, except while the core domain is in reset,
when every access ends with PSLVERR without a crossing. The number of wait
states seen in the ``apb`` bench run is to be filled.

Bus pass-through
----------------

``bus_in[287:0]`` enters on the south edge and leaves as ``bus_out[287:0]``
on the north edge two ``clk`` cycles later. The block does not read the bus.
Stage one sits in rows by the south pins and stage two by the north pins,
and each end has the 520 ps budget above. The flops have no reset and no
clock gating, because the bus has no qualifier that the block may read, and
``bus_out`` is unknown for the first two ``clk`` cycles. The top counts the
two cycles in the L1-to-texture path.

Bit ``i`` of ``bus_in`` and bit ``i`` of ``bus_out`` lie at the same x, in
ascending order from west to east, so the bus keeps its bit order and
needs no crossing wires at the top. The pins alternate between M5 and M7
within a band about 25 um wide, clear of the SRAMs and their pin channels.
The x of each pin, and which layer bit 0 takes, are to be filled from the
layout run, and the LEF is the reference.

Physical view
-------------

The outline is a rectangle of aspect 1.5:1 with the long side east-west. The
core is sized for 54% starting utilization. The block holds seven SRAM macros
of the kit (five ``fakeram7_64x256`` and two ``fakeram7_64x28``).

=================================  ==========================================
item                               value
=================================  ==========================================
die size                           to be filled from the layout run
pin coordinates                    to be filled from the layout run (LEF)
VDD and VSS strap positions        to be filled from the layout run (LEF)
clock insertion delay              to be filled from the layout run
scan chain lengths                 to be filled from the layout run
power in the ``workload`` run      to be filled
=================================  ==========================================

Pins by edge:

=====  ==============================================================
edge   ports
=====  ==============================================================
west   ray port
east   result port
south  L1 request and response ports, ``bus_in``
north  ``bus_out``, APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, scan
=====  ==============================================================

Signals route on M1 to M7 inside the block, and the LEF blocks those layers
over the whole outline, so no top-level signal can cross the block. That is
why the L1 return bus passes through it. Power uses M8 and M9. The block's
VDD and VSS pins are its M8 and M9 straps, and the top's grid connects to
them from above or at the edges.

Static IR drop inside the block stays within 3% of the supply on each rail,
measured from its M8 and M9 pins with every SRAM counted at 1.5 mW. The
drop of the chip's grid down to those pins adds to it, so the chip's IR
drop budget must leave the block its 3%.

Scan
----

=========  ===========  ==================================================
mode       ``scan_en``  clocks
=========  ===========  ==================================================
func       0            ``clk`` at 943 ps, ``pclk`` at 5 ns
shift      1            both at 10 ns (100 MHz), scan ports at 2.5 ns
=========  ===========  ==================================================

Every flop except the synchronizer stages is a mux-D scan flop, the bus
flops included. ``scan_en`` enables every clock gate through its test pin.
Chains 0 to 15 hold the ``clk`` flops, balanced to within one flop of each
other, and chain 16 holds the ``pclk`` flops, on ``scan_in[16:0]`` and
``scan_out[16:0]``. The chains are stitched by location after the first
placement. Capture runs with ``scan_en`` low under the functional
constraints. ``rst_n`` and ``presetn`` are held high during scan, so that
the reset synchronizers, which are not in the chains, stay out of reset. In
shift mode ``bus_out`` carries chain data. The hand-off contains no test
patterns.

Hand-off
--------

``make handoff`` builds the views from the routed database of the ECO
stage and writes them to ``build/handoff``. One layout tool session writes
the abstract, the netlist, the constraints, and the parasitics and timing
view at SS. A second session writes the parasitics and timing view at FF.

=========================  ====================================================
file                       contents
=========================  ====================================================
``solleret_itu.gds``       layout of the macro with the standard cells merged in
``solleret_itu.lef``       outline, signal pins, VDD and VSS pins on M8 and
                           M9, and obstructions over the whole outline on M1
                           to M7
``solleret_itu.v``         routed netlist with scan chains
``solleret_itu_ss.lib``    timing view at SS (0.63 V, 100 C)
``solleret_itu_ff.lib``    timing view at FF (0.77 V, 0 C)
``solleret_itu_ss.spef``   parasitics of the routed design, SS session
``solleret_itu_ff.spef``   parasitics of the routed design, FF session
``solleret_itu.sdc``       functional constraints as the timing views saw them
``stage_delays.txt``       worst path of every pipeline stage at SS, each
                           between 471.5 and 943 ps
``fanout.txt``             sinks of each datapath register, at most 24
=========================  ====================================================

Each timing view is written in a session that has its own corner loaded
alone, because with both corners loaded the fast view was seen to take the
slow clock-to-output. The views are written from the functional constraints
with the ``set_driving_cell`` line removed, because the model writer adds
the clock port's driving cell to every arc. The SDC in the hand-off is the
layout tool's copy of those constraints, so the input driver that the block was
closed with (``BUFx2_ASAP7_75t_L``) is not in it. Path exceptions with
``-to`` are left out of the views by the model writer. They cover only the
clock crossings inside the block, which no arc of the views passes. The
shift mode has no timing view and no SDC in the hand-off.

The kit has one set of extraction rules, so both SPEF files carry the same
wire values, and they differ only in rounding. The stage-delay report is
timed on the SS parasitics, and the fan-out report is read from the
hand-off netlist.

``make check-views`` compares the views with each other. The LEF pins must
equal the netlist ports with the same directions, the signal pins must lie
on M1 to M7 and the supply pins on M8 and M9, and M1 to M7 must be the only
obstructed layers. Both Liberty views must hold the netlist ports with the
same directions, mark ``clk`` and ``pclk`` as clocks, and give every output
a smaller clock-to-output at FF than at SS. Clock-to-output is read from the
late arcs at 10 fF and the smallest clock transition of each table.
``make check-views-fails`` runs the check on five bad copies (an output pin
turned into an input, VDD moved to M7, ``pclk`` not marked as a clock, a
renamed pin in the FF view, and the SS view given as the FF view) and fails
unless each is rejected with the rule that it breaks.

Views delivered
~~~~~~~~~~~~~~~

The delivered views come from the routed ECO database of the run named
"port buffers" in the table of runs, with ``DOT_UNITS`` = 1. That database
was built from a working tree on commit ``ab92166``, in which the layout
scripts from the clock tree on were not yet committed.

=====================================  =================================
item                                   value
=====================================  =================================
die size                               230.04 x 153.36 um
signal pins                            1,578 (M4 284, M5 506, M6 284,
                                       M7 504)
supply pins                            VDD and VSS, on M8 and M9
LEF size                               247,652 bytes
``clk`` to output, worst, SS           534.4 ps (``ray_ready``)
``clk`` to output, worst, FF           310.7 ps (``ray_ready``)
``pclk`` to output, worst, SS          209.5 ps (``apb_pready``)
``pclk`` to output, worst, FF          109.7 ps (``apb_pready``)
stage delays                           pass, 29 stages within 471.5 to
                                       943 ps
largest fan-out                        24 sinks, pass
view check                             pass, and fails on all five bad
                                       copies
=====================================  =================================

These views have not passed sign-off. A whole sign-off run on the same
database was still in progress when they were written, and the README
states the status.

The kit provides only abstract views of its SRAM macros (LEF, and Liberty at
one typical corner of 1.0 V and 25 C), so the GDS contains no layout for
them, and timing figures through an SRAM at SS or FF are estimates.
The netlist instantiates ``fakeram7_64x256`` and ``fakeram7_64x28``, for
which the repository holds behavioural models for simulation.
