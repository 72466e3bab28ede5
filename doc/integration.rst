Solleret-ITU integration notes
==============================

Solleret-ITU is delivered as one flat hard macro, ``solleret_itu``, for the
ASAP7 kit. One instance is placed in the ray-tracing core of each SM. It
connects to traversal on the west edge, to the result consumer on the east
edge, to the SM's L1 on the south edge and to the APB bus on the north edge,
and it carries the SM's L1 return bus from south to north. The macro is
built with one dot-product unit (``DOT_UNITS`` = 1). The ports, their
handshakes and the outcome of every case in which requests meet are given in
the Solleret-ITU interface document, and the registers in the Solleret-ITU
register map.

Three releases exist (Solleret-ITU releases). Release 1.1 is release 1.0
with change 1, the CONTROL register and its CACHE_DISABLE bit, made as an
ECO on the routed 1.0 database. Release 1.2 is the 1.15 GHz grade of release
1.1, closed at 869 ps by a threshold swap and hold repair on the routed 1.1
database. Each keeps the outline, the pins and their order, the power grid,
the clock tree and the place of every cell of the release before it, so
everything below holds for all three releases unless a section says
otherwise. The sections Clocks, Port budgets, Resets, Static IR drop and
power, Timing margins, Scan enable in release 1.1 and Hand-off give what
changed, and section Release 1.2 sums it up for the grade.

The figures below are those of release 1.0 (commit ec3f2bc): the sign-off
figures come from its release run (run ``release_1_0``), and the clock
figures from ``make clock-figures`` on the same layout (run
``clock_figures``). The LEF of the hand-off is the reference for every
coordinate.

Outline
-------

The outline is frozen with the RTL (specification, Floorplan and clocking).
Coordinates are in um from the lower left corner of the die.

==============================  ============================================
item                            value
==============================  ============================================
die                             230.04 x 153.36 um (35,279 um2)
core                            225.72 x 149.04 um, 2.16 um inside every
                                die edge
SRAM macros                     seven (five ``fakeram7_64x256`` and two
                                ``fakeram7_64x28``), inside the core
signal layers inside the block  M1 to M7, obstructed over the whole outline
                                in the LEF
supply layers                   M8 and M9, the block's VDD and VSS pins
==============================  ============================================

The top places nothing inside the outline and routes no signal across it on
M1 to M7. That is why the L1 return bus passes through the block. Signal
pins lie on the die edge, so the top reaches each one from outside the
outline on the pin's own layer.

Over the block the top may route only its supply grid on M8 and M9 (see
Power). The LEF obstructs M1 to M7 alone, so a top router could place signal
wires in the 3.8 um gaps between the block's straps on M8 and M9. The block
was extracted with nothing above M7 but its own straps, and such wires would
add coupling that neither its parasitics nor its timing views contain. The
top must therefore block M8 and M9 over the outline for signal nets.

Pins
----

The pins of each interface are spread evenly along their stretch of the
edge, in the order of the list below, with the layers taken in turn. A bus
runs from bit 0 upward. Vertical layers (M5, M7) serve the north and south
edges and horizontal layers (M4, M6) the west and east edges. There are 1,578
signal pins: 284 on M4, 506 on M5, 284 on M6 and 504 on M7.

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 28

   * - edge
     - pins, in order
     - layers
     - stretch (um)
   * - west
     - ``ray_valid``, ``ray_ready``, ``ray_origin``, ``ray_direction``,
       ``ray_tmin``, ``ray_tmax``, ``ray_tag``, ``ray_instance`` (286 pins)
     - M4, M6
     - y 51.04 to 94.29, south to north
   * - east
     - ``res_valid``, ``res_ready``, ``res_origin``, ``res_inv_direction``,
       ``res_tmin``, ``res_tmax``, ``res_hit``, ``res_order``, ``res_tag``
       (282 pins)
     - M4, M6
     - y 3.32 to 94.22, south to north
   * - south
     - ``bus_in`` (288 pins)
     - M5, M7
     - x 105.95 to 130.83
   * - south
     - ``l1_req_valid``, ``l1_req_ready``, ``l1_req_addr``, ``l1_req_id``,
       ``l1_rsp_valid``, ``l1_rsp_ready``, ``l1_rsp_id``, ``l1_rsp_beat``,
       ``l1_rsp_data`` (314 pins)
     - M5, M7
     - x 176.22 to 226.77, west to east
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, then ``scan_in`` and ``scan_out`` of
       chains 0 to 7 in pairs
     - M5, M7
     - x 46.96 to 102.35, west to east
   * - north
     - ``bus_out`` (288 pins)
     - M5, M7
     - x 105.95 to 130.83
   * - north
     - ``scan_in`` and ``scan_out`` of chains 8 to 15 in pairs, ``pclk``,
       ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``, then the pair of chain 16
     - M5, M7
     - x 133.16 to 184.38, west to east

The clock pins are ``clk`` at x 46.956 um and ``pclk`` at x 141.372 um,
both on M5 at the north edge.

L1 return bus
~~~~~~~~~~~~~

``bus_in[287:0]`` enters on the south edge and leaves as ``bus_out[287:0]``
on the north edge two ``clk`` cycles later. Bit ``i`` of ``bus_in`` and bit
``i`` of ``bus_out`` lie at the same x and on the same layer, in ascending
order from west to east, so the top needs no crossing wires at either end.
Even bits are on M5 and odd bits on M7. Bit 0 is at x 105.948 um (M5) and
bit 287 at x 130.832 um (M7), and the pins of one layer stand 0.144 to 0.192
um apart. The band from x 105.9 to 130.9 um is clear of macros and pin
channels at both edges.

The bus passes two flop stages on ``clk``. Stage one is held in a 12 um
region at the south end of the band and stage two at the north end, so the
wire across the die is the stage-to-stage path. Each end has the 520 ps
budget below. The flops have no reset and no clock gating, because the bus
has no qualifier that the block may read, and ``bus_out`` is unknown for the
first two ``clk`` cycles. The top counts the two cycles in the L1-to-texture
path. In shift mode the bus flops are in the scan chains and ``bus_out``
carries chain data.

Clocks
------

==========  ========  ======  ==============================================
clock       period    pin     use
==========  ========  ======  ==============================================
``clk``     943 ps    north   everything but the APB slave, including the
            (869 ps           bus pass-through
            in 1.2)
``pclk``    5 ns      north   APB slave, asynchronous to ``clk``
==========  ========  ======  ==============================================

Clock uncertainty is 30 ps for setup and 8 ps for hold. Setup is met at SS
(0.63 V, 100 C) with OCV, and hold at SS and FF (0.77 V, 0 C). ``clk`` and
``pclk`` may stand in any phase relation, and both crossings between them
are inside the block. In shift mode both clocks run at 10 ns.

``clk`` enters one ``BUFx12f_ASAP7_75t_L`` at the root of its tree (2.9 fF
at the pin). The ``pclk`` pin drives four tree buffers directly (9.4 fF).
Both pin capacitances are read from a functional FF view written from the
routed layout in run ``clock_figures``.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-figures`` times the routed design in one session per corner
under the functional constraints. Each arrival is the midpoint of the early
and late arrival of the rising edge, in ps, counted from the clock edge at
the pin. Skew is the spread from the earliest to the latest register.

========  ======  ========  ======  ======  ======  ==============  ==========
clock     corner  earliest  mean    latest  skew    SRAMs           worst slew
========  ======  ========  ======  ======  ======  ==============  ==========
``clk``   SS      226.7     244.3   287.5   60.8    152.0 to 284.1  52.7
``clk``   FF      136.2     148.0   172.0   35.8    96.2 to 168.0   28.7
``pclk``  SS      87.2      88.2    88.9    1.7     none            21.0
``pclk``  FF      48.0      49.3    50.4    2.4     none            12.1
========  ======  ========  ======  ======  ======  ==============  ==========

The earliest, mean and latest arrival and the skew are over the register
clock pins of the clock, the SRAM column spans the seven SRAM clock pins,
and the slew is the worst at any register clock pin.

The arrivals include the delay of the ``BUFx2_ASAP7_75t_L`` that drives each
clock pin in the block's constraints. The tree's first buffers see the edge
6.7 ps (``clk``) and 22.9 ps (``pclk``) after the pin at SS, and 4.0 and
12.4 ps after it at FF. The top's timer puts its own driver in that place,
and the timing views, which are written without that buffer, carry the rest
of the tree as the clock tree path of ``clk`` and ``pclk``.

The skew above includes the gated branches of the tree. The port budgets
depend only on the registers on port paths, which the sign-off command holds
within 5% of the period (47.2 ps, and 43.45 ps in 1.2) of the mean arrival.
Their skew read 41.2 ps at SS, 29.5 ps at TT and 22.4 ps at FF in run
``release_1_0``, and the same in 1.2 (run ``release_1_2``), whose tree cells
keep their threshold.

Clock slew
~~~~~~~~~~

With the constraints' ``BUFx2_ASAP7_75t_L`` at the pin, the edge at the pin
has a slew of 19.7 ps (``clk``) and 56.2 ps (``pclk``) at SS, and 10.8 ps and
28.9 ps at FF. The block's tree was closed with these edges, so the top's
tree must deliver each clock to its pin with a slew no larger than these.

The sign-off command allows 60 ps of clock slew at any register clock pin at
TT. It read at most 35.6 ps in run ``release_1_0``, and the layout tool
reads 36.5 ps (run ``clock_figures``).

Port budgets
~~~~~~~~~~~~

The input and output delays of each port, given in the interface document
(Port timing), are the top's share of the path. They count from the mean
clock arrival at the block's registers, so the top aligns its clock at the
neighbouring registers with the block's mean insertion delay above. After
setup uncertainty, the block keeps this much of the period for its side of
each port:

=================================  ==============================  ============================
interface                          inside the block, 1.0 and 1.1   inside the block, 1.2
=================================  ==============================  ============================
ray, result                        943 - 30 - 380 = 533 ps         869 - 30 - 380 = 459 ps
L1 request and response            943 - 30 - 470 = 443 ps         869 - 30 - 470 = 369 ps
bus pass-through, each end         943 - 30 - 520 = 393 ps         869 - 30 - 520 = 319 ps
APB                                5000 - 30 - 2500 = 2,470 ps     5000 - 30 - 2500 = 2,470 ps
=================================  ==============================  ============================

The top's share of each port is the same in all three releases, so the
grade leaves the top's port paths as they were and takes the whole cut
from the block's side. The worst block-side path of each interface in 1.2
is given in run ``g1150``.

Inputs are assumed to be driven by a ``BUFx2_ASAP7_75t_L`` and outputs to
drive 10 fF. Minimum external delays are 0, so the block meets hold at its
ports without help from the top. In functional mode the scan ports are timed
with the ray port's 380 ps.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB slave. Both are
active low and asserted asynchronously. Each pin clears a three-stage
synchronizer on its own clock, whose last stage resets the domain's flops
synchronously, and each domain's handshake outputs are forced low as soon as
its pin is low. The interface document (Reset) gives the behaviour edge by
edge. Edge R is the first ``clk`` edge at which ``rst_n`` is high, and edge P
the first ``pclk`` edge at which ``presetn`` is high.

==============  ==============================  ===============================
reset, alone    effect                          first access after it
==============  ==============================  ===============================
``rst_n``       All rays in the unit are lost   ``ray_ready`` stays low until
                and their results never         RECORD_BASE has been written.
                appear. The cache, the record   No transfer on a core port
                base, BASE_VALID and both       completes before edge R + 4,
                counters are cleared. A         and ``l1_rsp_ready`` is high
                request on the L1 port is       by that edge. APB accesses
                withdrawn. The bus              end with PSLVERR and
                pass-through is unaffected.     no effect until the APB side
                                                sees the core's reset notice
                                                end, 31 ``clk`` cycles after
                                                edge R + 2 and up to three
                                                ``pclk`` cycles later.
``presetn``     The APB slave returns to idle   The first access completes
                and an access in progress is    normally, not before edge
                abandoned. A write in it may    P + 4. It can take more wait
                or may not take effect.         states while the abandoned
                Rays keep flowing, and the      access's handshake returns to
                registers and cache are kept.   idle.
==============  ==============================  ===============================

Software repeats any access that ended with PSLVERR or that an APB reset
abandoned. A domain leaves reset at edge R + 2 (P + 2), so each clock must
run for at least three edges after its reset pin rises. When the pin rises
close to an edge, the synchronizer can take it one edge later.

A reset pulse needs no minimum number of clock cycles, because the
synchronizer is cleared as soon as the pin falls and then holds the domain
in reset up to edge R + 2 (P + 2), however short the pulse. The pin must
stay low for at least 0.5 ns, the shortest pulse of the ``short_reset``
bench run, which is far above the minimum pulse width of the synchronizer's
clear pin in the kit (about 30 ps at SS). The ``core_reset`` and
``apb_reset`` bench runs reset each domain alone in mid-traffic and make an
access in the first cycle after each reset.

Core reset and the L1
~~~~~~~~~~~~~~~~~~~~~

The L1 request and response ports belong to the core reset domain. A core
reset must also cancel the unit's outstanding requests at the L1, and no beat
for a request made before the reset may arrive after it. The unit has no way
to tell such a beat from a beat for a new request to the same line, which it
can make as soon as rays flow again, so a late beat would fill the line with
another instance's record. The unit drops a beat for a line that is not
pending, but this does not cover a line that has been requested again.
Traversal, the result consumer and the L1 must therefore be reset with the
core domain.

Outside reset, the L1 must return exactly three beats for every request it
takes, one of each beat number, with the request's id. Beats may come in any
order and interleave between lines, and the L1 may hold requests back with
``l1_req_ready`` for any time. The unit has at most one outstanding request
per id and at most 64 in all. It takes one beat a cycle, except for single
cycles in which ``l1_rsp_ready`` is low while an issue read has the record
SRAMs. Each request is for the 96 bytes of one instance record, at an
address that is a multiple of 32, so a record can span two of the L1's own
lines.

APB
~~~

Every register lives in the core domain, so each access crosses into
``clk`` through a two-stage synchronizer, is performed there, and returns an
acknowledge through a two-stage synchronizer on ``pclk``. An access
therefore takes several ``pclk`` cycles, and the count varies with the phase
of the two clocks. ``clk`` must run while software makes accesses, also
while the core domain is in reset, because the APB side sees a core reset
only after a ``clk`` edge with ``rst_n`` low. At power-up an access can wait
until ``clk`` has started. The number of wait states has not been measured
on the bench, and the master must accept any number.

Power
-----

The block has one supply pair, VDD and VSS, and no power domains. Its pins
are its M8 and M9 straps, which run across the core:

=====  =====  ============  ========  ================  ===============  ======
layer  net    direction     width     pitch of the net  first strap      count
=====  =====  ============  ========  ================  ===============  ======
M8     VSS    east-west     1.6 um    10.8 um           y 4.86 um        14
M8     VDD    east-west     1.6 um    10.8 um           y 10.26 um       14
M9     VSS    north-south   1.6 um    10.8 um           x 4.86 um        21
M9     VDD    north-south   1.6 um    10.8 um           x 10.26 um       21
=====  =====  ============  ========  ================  ===============  ======

The M8 straps run from x 2.16 to 227.88 um and the M9 straps from y 2.15 to
151.46 um. A VDD strap and a VSS strap stand 5.4 um apart on each layer. The
top's grid should use the same width and pitch on M8 and M9, with the block
placed so that the top's straps of each net run on the block's own. They
then cross the block on its pins. A grid of another pitch must stop at the
outline and join the block's straps at its edges.

Static IR drop and power
~~~~~~~~~~~~~~~~~~~~~~~~

The specification's limit is 3% of the supply on each rail, with each SRAM
counted at 1.5 mW. In the chip the top's drop down to the block's pins and
the block's own drop add, so the limit is shared between the two levels.
The sign-off command measured the block's drop at TT (0.70 V) with every M9
strap held at the supply, on the workload's activity:

=======  =====  ====================  ========================================
release  rail   block, from its pins  left for the top, down to the M9 pins
=======  =====  ====================  ========================================
1.0/1.1  VDD    1.22% (8.5 mV)        1.78% (12.5 mV)
1.0/1.1  VSS    1.88% (13.2 mV)       1.12% (7.8 mV)
1.2      VDD    1.28% (9.0 mV)        1.72% (12.0 mV)
1.2      VSS    2.04% (14.3 mV)       0.96% (6.7 mV)
=======  =====  ====================  ========================================

The top's grid must keep its own drop at the block's M9 straps within these
shares, at the block's power. The block draws 64.7 mW in 1.0 and 1.1 and
69.7 mW in 1.2 on the workload at TT, with the activity of the ``workload``
bench run (1,500 rays at full rate on a warm cache, one ray every six cycles)
at each release's clock. The 1.0 and 1.1 figures are from run
``release_1_0`` and ``release_1_1``, the 1.2 figures from run
``release_1_2``, and the millivolts are the percentages of 0.70 V.

Release 1.2 keeps the 1.1 grid and draws 7.8% more, so each rail's share left
to the top is smaller: a top grid closed to the 1.1 share must be tightened
by 0.06 points (0.4 mV) on VDD and 0.16 points (1.1 mV) on VSS at the
block's pins. The straps above M7 carry under 0.3% of either rail's worst
drop in the block (run ``g1150``), so no change on M8 and M9 could give the
1.1 shares back.

Timing margins
--------------

=============================================  =========  =========  =========  =============================================
figure                                         1.0        1.1        1.2        run
=============================================  =========  =========  =========  =============================================
core period                                    943 ps     943 ps     869 ps
worst setup slack, functional, SS              +32.2 ps   +15.5 ps   +16.8 ps   ``release_1_0``, ``release_1_1``, ``release_1_2``
worst hold slack, FF                           +10.6 ps   +10.6 ps   +9.3 ps    ``release_1_0``, ``release_1_1``, ``release_1_2``
worst hold slack, SS                           +27.7 ps   +27.7 ps   +19.4 ps   ``release_1_0``, ``release_1_1``, ``release_1_2``
skew of port registers, SS                     41.2 ps    41.2 ps    41.2 ps    ``release_1_0``, ``release_1_1``, ``release_1_2``
skew allowed (5% of the period)                47.15 ps   47.15 ps   43.45 ps
worst setup slack, SS (layout tool)            +22.3 ps   +6.6 ps    +10.3 ps   ``signoff_frozen``, ``eco1``, ``g1150``
worst hold slack, FF (layout tool)             +11.4 ps   +10.5 ps   +10.0 ps   ``signoff_frozen``, ``eco1``, ``g1150``
=============================================  =========  =========  =========  =============================================

The sign-off figures are those of the sign-off command, with extracted wires
and 5% OCV, from the release build of each release. The last two rows are
the layout tool's own timing of each layout after its last repair. In 1.1
the lookup stage carries the cache-disable terms, which take 16.7 ps of the
functional setup margin at SS. Shift-mode setup at SS is 3.6 ps less than in
1.0 (+293.8 ps), and hold, skew and clock slew are the same in both
releases. In 1.2 the swapped cells give up 8.3 ps of hold at SS and 1.3 ps
at FF against 1.1, after the hold repair of the grade; setup in shift mode
at SS is +232.1 ps, and skew and clock slew (35.6 ps at TT) are unchanged.

Timing at the top will not see these margins in full:

- In flat timing of the chip, hold on paths inside a hardened ASAP7 block
  has been seen 4 to 6 ps worse than in the block alone. The routed block
  repairs hold below a 10 ps margin, so flat timing of the chip should read
  at least about +4 ps of hold inside the block at FF. In 1.2 the sign-off
  command reads +9.3 ps at FF, so flat timing should read at least about
  +3 ps there.
- The timing views are written from constraints without the driving cell of
  the inputs. A view written with it counts the clock pin's driving cell
  (about 25 ps) into every arc, and a top timed on such a view reads hold at
  the block's ports about 23 ps better than flat timing does. The top's
  timer applies its own drivers to the views.
- The interface paths are timed by the top on the views, within the budgets
  above. Paths inside the block are not in the views and rest on the block's
  own sign-off.

Estimates
---------

The kit provides only abstract views of its SRAM macros (LEF, and Liberty at
one typical corner of 1.0 V and 25 C), so the GDS contains no layout for
them. These figures rest on that typical view and are estimates:

- slack on every path that starts or ends at an SRAM, at SS and FF, which
  the constraints derate by 10% instead of 5%, and so the worst setup and
  hold figures wherever such a path is the worst;
- the stage delays of the stages that start at an SRAM output;
- the clock arrival and slew at the SRAM clock pins;
- the static IR drop and the power, in which each SRAM is counted at 1.5 mW.

Every port is registered inside the block, except for the paths by which
``rst_n`` and ``presetn`` force the handshake outputs low (section Resets),
and no timing arc of the views passes through an SRAM.

Scan
----

=========  ===========  ==================================================
mode       ``scan_en``  clocks
=========  ===========  ==================================================
func       0            ``clk`` at 943 ps (869 ps in 1.2), ``pclk`` at 5 ns
shift      1            both at 10 ns (100 MHz), scan ports and, from 1.1,
                        ``scan_en`` at 2.5 ns
=========  ===========  ==================================================

Every flop except the synchronizer stages is a mux-D scan flop, the bus
flops included. ``scan_en`` enables every clock gate through its test pin.
Chains 0 to 15 hold the ``clk`` flops (832 or 833 each) and chain 16 holds
the 73 ``pclk`` flops, on ``scan_in[16:0]`` and ``scan_out[16:0]``. The
chains are stitched by location after the first placement. Capture runs with
``scan_en`` low under the functional constraints. ``rst_n`` and ``presetn``
are held high during scan, so that the reset synchronizers, which are not in
the chains, stay out of reset. The hand-off contains no test patterns.

Scan enable in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the shift constraints time ``scan_en`` instead of holding
it at 1. It has the budget of the other shift inputs, an input delay of at
most 2.5 ns and at least 0 against both ``clk`` and ``pclk``, counted from
the mean clock arrival at the block's registers. The functional constraints
still hold it at 0, because capture runs under them.

``scan_en`` drives the SE pin of the 13,399 scan flops and of the 226 clock
gates through a buffer tree of 16 levels. Each clock gate has its own setup
and hold check on SE, and with ``scan_en`` free the gated clocks are timed
through the gates, so a change of ``scan_en`` is checked at every sink. Each
of its input delays launches it into the registers of both clocks, so every
``scan_en`` path is held to one shift period (10 ns) from the launching edge
without clock latency. For the paths into the other clock's registers this
bound takes the place of the 943 ps bound of the clock crossings, which no
input delay of 2.5 ns could meet. Hold is checked against the input delay of
0 as at every other port.

The 1.1 shift views carry these arcs on ``scan_en``:

=============  =============  =============  ==========================
related pin    check          SS, ps         FF, ps
=============  =============  =============  ==========================
``clk``        setup          116 to 195     69 to 118
``clk``        hold           76 to 155      40 to 85
``pclk``       setup          111 to 187     69 to 119
``pclk``       hold           -53 to 37      -37 to 18
=============  =============  =============  ==========================

Each range spans the arc's table over the input and clock transitions, in
the committed 1.1 shift views (``views/eco1``). The functional views have no
arc on ``scan_en``. The top times the switch
between shift and capture on the shift views with its own shift
constraints. ``scan_en`` must be stable at the pin from the setup time
before to the hold time after every rising edge of ``clk`` and of ``pclk``
at their pins. When the top aligns its clock at the launching register with
the block's mean insertion delay, as for every port, any ``scan_en`` path of
0 to 2.5 ns meets this.

Hand-off
--------

``make handoff`` builds the views from the routed database of the ECO stage
and writes them to ``build/handoff``. Each timing view is written in a layout
tool session that has its own mode and corner loaded alone, because with two
corners loaded the fast view was seen to take the slow clock-to-output.

===============================  ==============================================
file                             contents
===============================  ==============================================
``solleret_itu.gds``             layout of the macro with the standard cells
                                 merged in
``solleret_itu.lef``             outline, signal pins, VDD and VSS pins on M8
                                 and M9, and obstructions over the whole
                                 outline on M1 to M7
``solleret_itu.v``               routed netlist with scan chains
``solleret_itu_ss.lib``          functional timing view at SS (0.63 V, 100 C)
``solleret_itu_ff.lib``          functional timing view at FF (0.77 V, 0 C)
``solleret_itu_shift_ss.lib``    shift-mode timing view at SS
``solleret_itu_shift_ff.lib``    shift-mode timing view at FF
``solleret_itu_ss.spef``         parasitics of the routed design, SS session
``solleret_itu_ff.spef``         parasitics of the routed design, FF session
``solleret_itu.sdc``             functional constraints as the views saw them
``solleret_itu_shift.sdc``       shift constraints as the views saw them
``stage_delays.txt``             worst path of every pipeline stage at SS,
                                 each between 471.5 and 943 ps (434.5 and
                                 869 ps in 1.2)
``fanout.txt``                   sinks of each datapath register, at most 24
===============================  ==============================================

The kit has one set of extraction rules, so both SPEF files carry the same
wire values. The SDC files are the layout tool's copies of the constraints
without the ``set_driving_cell`` line, so the input driver that the block
was closed with (``BUFx2_ASAP7_75t_L``) is not in them.

The views of each release are committed in a folder of their own:

=========  ================  ==========================================
release    folder            ``scan_en`` in the shift views
=========  ================  ==========================================
1.0        ``views/``        no arc, held at 1 by case analysis
1.1        ``views/eco1/``   setup and hold against ``clk`` and ``pclk``
1.2        ``views/g1150/``  setup and hold against ``clk`` and ``pclk``
=========  ================  ==========================================

``make handoff`` and ``make views`` build the 1.0 views from the routed 1.0
database. ``make eco1-handoff`` builds the 1.1 views into
``build/eco1/handoff`` from the ECO's routed database with the same script,
and ``make eco1-views`` copies them into ``views/eco1/``. ``make
g1150-handoff`` and ``make g1150-views`` do the same for 1.2 from the
grade's routed database, with the constraints at 869 ps, into
``build/g1150/handoff`` and ``views/g1150/``, and hold the views to the 1.1
rules. The 1.2 LEF equals the 1.1 LEF but for its header line. Each
release's sign-off configuration compares its own folder with the views
just built.

``make check-views`` compares the views with each other. The LEF pins must
equal the netlist ports with the same directions, the signal pins must lie
on M1 to M7 and the supply pins on M8 and M9, and M1 to M7 must be the only
obstructed layers. All four Liberty views must hold the netlist ports with
the same directions, mark ``clk`` and ``pclk`` as clocks, and give every
output a smaller clock-to-output at FF than at SS. The shift views must time
each chain's scan ports on its own clock. No 1.0 view may have an arc on
``scan_en``. ``make eco1-check-views`` holds the 1.1 views to the same rules,
with no arc on ``scan_en`` in the functional views and setup and hold against
both clocks in the shift views. ``make check-views-fails`` and ``make
eco1-check-views-fails`` run the checks on bad copies of the views, among
them a 1.1 shift view written from the 1.0 shift constraints, and fail
unless each is rejected with the rule that it breaks.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

A Liberty view carries the block's arcs but no port delay, driver or load,
and the model writer drops every path exception written with ``-to`` or
``-through``. The integrator keeps the rest as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - block constraint
     - in the views
     - what the top does
   * - ``clk`` to ``pclk`` and back: ``set_max_delay -ignore_clock_latency``
       of one core period (943 ps, 869 ps in 1.2) and ``set_false_path
       -hold``
     - left out
     - Nothing when timing on the views, because no arc passes a crossing. In
       flat timing the top applies the same two lines between the clocks that
       drive ``clk`` and ``pclk``, for the paths that end in the block, and
       declares no ``set_clock_groups`` between them, which would remove the
       bound.
   * - ``rst_n`` and ``presetn``: one period of the pin's own clock with
       ``-ignore_clock_latency`` (869 ps on ``rst_n`` in 1.2), and no hold
       check
     - a setup arc against ``clk`` or ``pclk`` in place of the bound
     - The top treats both pins as asynchronous inputs and bounds the path
       from its reset source to each pin in the same way. Where the source is
       clocked by the pin's own clock, the setup arc serves.
   * - ``scan_en`` held by case analysis (0 in func, 1 in shift)
     - no arc on ``scan_en``
     - The top holds ``scan_en`` at 0 in functional timing. Its switch
       between shift and capture is timed flat or held stable (see
       Shift-mode views).
   * - port budgets, ``BUFx2_ASAP7_75t_L`` driver and 10 fF load
     - left out
     - The top times every interface path on the views with its own drivers
       and loads, within the budgets.

The rows on ``rst_n`` and ``scan_en`` were read from a functional view at FF
written from the current layout (run ``clock_figures``).

Shift-mode views
~~~~~~~~~~~~~~~~

The shift views are written from the shift constraints (both clocks at 10
ns, ``scan_en`` held at 1), one session a corner, on the SPEF of that
corner's functional session. A Liberty view holds no clock period, port
delay or case value, so the shift views have the same pins and arcs as the
functional views, and their figures agree within 0.06 ps. ``scan_in[15:0]``
have setup and hold arcs and ``scan_out[15:0]`` clock-to-output arcs against
``clk``, and chain 16 is timed against ``pclk``. ``bus_out``, which carries
chain data in shift mode, keeps its ``clk`` arcs. The top times shift mode on
these views with its own shift constraints.

In release 1.0, ``scan_en`` has no arc in any view, and the block's
sign-off holds it by case analysis in both modes, so it is not timed there
either. An input delay that the top puts on it checks nothing. With 1.0 the
top must time it flat on the hand-off netlist and SPEF with ``scan_en`` left
free, or hold it stable around the switch between shift and capture. Release
1.1 times it (Scan enable in release 1.1). A view written from the shift constraints
without the case, outside the recorded runs, gave setup of at most 194 ps and
hold of at most 195 ps against ``clk`` at SS.

Views delivered
~~~~~~~~~~~~~~~

The LEF, the four Liberty views and the two reports are committed in
``views/`` as generated files, and the sign-off command's ``rebuilt`` check
compares them with the ones that ``make handoff`` builds. The figures below
are those of the committed views, built from the routed layout of commit
aa5fb25 by ``make views``.

=====================================  =================================
item                                   value
=====================================  =================================
``clk`` to output, worst, SS           541.9 ps (``l1_rsp_ready``)
``clk`` to output, worst, FF           302.0 ps (``ray_ready``)
``pclk`` to output, worst, SS          239.1 ps (``apb_pready``)
``pclk`` to output, worst, FF          126.4 ps (``apb_pready``)
shift against functional views         within 0.02 ps on clock-to-output
stage delays                           pass, 29 stages within 471.5 to
                                       943 ps
largest fan-out                        23 sinks, pass
view check                             pass, and fails on all nine bad
                                       copies
=====================================  =================================

The 1.2 views in ``views/g1150/``, built by ``make g1150-views`` from the
routed layout of the grade, give:

=====================================  =================================
item                                   value
=====================================  =================================
``clk`` to output, worst, SS           542.0 ps (``ray_ready``)
``clk`` to output, worst, FF           313.5 ps (``ray_ready``)
``pclk`` to output, worst, SS          240.6 ps (``apb_pready``)
``pclk`` to output, worst, FF          127.9 ps (``apb_pready``)
stage delays                           pass, 29 stages from 657.1 to
                                       858.3 ps, within 434.5 to 869 ps
largest fan-out                        23 sinks, pass
view check                             pass
=====================================  =================================

Release 1.2
-----------

Release 1.2 replaces the 1.1 macro without any change at the top but the
clock. Its outline, pins and pin order, LEF, grid, clock tree and macro
places are those of 1.1, and so are its function, registers and latency in
cycles. For the integrator it differs in these points:

- ``clk`` runs at 869 ps (1.151 GHz), and the crossing and ``rst_n`` bounds
  of one core period become 869 ps. The port delays that the top may use
  are unchanged in ns, so the block's side of each port is 74 ps shorter.
- The block draws 69.7 mW on the workload at TT (64.7 mW in 1.1), and its
  static drop is 1.28% on VDD and 2.04% on VSS, which leaves the top
  1.72% and 0.96% (section Static IR drop and power).
- 10.6% of its cells are SLVT (3.2% in 1.1), which raises its leakage, most
  of all at SS.
- Hold inside the block at FF is +9.3 ps, against +10.6 ps in 1.1.
- The 1.2 timing views are in ``views/g1150/``.

The APB master must keep ``apb_psel`` and ``apb_penable`` within their input
delay at every ``pclk`` edge, the edge at which ``presetn`` falls included,
in every release. A master that clears them asynchronously with
``presetn`` can make the block repeat its previous access (Solleret-ITU
specification, Crossings at a reset), an open fault of every release.

Release 1.3
-----------

Release 1.3 puts change 2 on each product (Solleret-ITU specification,
Change 2 ECO), as three macros:

===========================  ========  ==========  ========================
macro (sign-off level)       replaces  ``clk``     timing views
===========================  ========  ==========  ========================
``solleret_itu_eco2``        1.0       943 ps      ``views/eco2/``
``solleret_itu_eco1_eco2``   1.1       943 ps      ``views/eco1_eco2/``
``solleret_itu_g1150_eco2``  1.2       869 ps      ``views/g1150_eco2/``
===========================  ========  ==========  ========================

Each replaces the macro of its release without any change at the top. Its
outline, pins and pin order, LEF, grid, clock tree, placement and every cell
are those of that release, and only two nets inside the core domain are
routed again. For the integrator it differs in these points:

- An APB access that is in progress when ``rst_n`` falls is answered once.
  A read returns its value without PSLVERR or 0 with PSLVERR, never a mix
  (Solleret-ITU interface, Reset).
- The timing views differ from those of the replaced release by up to
  0.31 ps in some figures, with the same pins and arcs. Skew, slew, static
  drop, power and the margins of section Timing margins are those of the
  replaced release (run ``release_1_3``).

