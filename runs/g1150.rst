1.15 GHz grade: threshold swap and hold repair on the routed 1.1 database
=========================================================================

Release 1.2 is the release 1.1 layout closed at 869 ps. The method was
chosen from the estimate (run ``g1150_estimate``): every path that misses
at 869 ps is made of LVT cells, and the largest miss is 7% of its path, so
the grade swaps cells from LVT to SLVT on the routed 1.1 database and
repairs hold at FF afterwards (``make g1150``, scripts in
``grade/layout``). Placement, clock tree, grid and routing stay those of
1.1, apart from the hold buffers and their nets.

Swap
----

``swap.tcl`` times the 1.1 database with the 1.1 constraints at
``CORE_PERIOD_PS=869`` and its slow-corner SPEF. Each round takes the worst
path into every end below 10 ps, swaps each LVT cell on it for its SLVT
twin, and times again. Clock-tree cells, clock gates and the port buffers,
which every 1.1 stage holds, keep their threshold. A swap needs no new
wires, because an LVT and an SLVT cell of one size differ only in their
implant layers, so the same SPEF serves every round. The layout tool's
timing at SS:

=======  ================  ====================  =======  ==========  ===========  ========
round    ends below 10 ps  cells on their paths  swapped  SLVT share  worst setup  TNS
=======  ================  ====================  =======  ==========  ===========  ========
start                                                     3.2%        -67.4 ps     -15.3 ns
1        1,052             5,557                 4,555    8.7%        -29.4 ps     -791 ps
2        243               2,174                 939      9.9%        -22.6 ps     -82.6 ps
3        68                860                   342      10.3%       -16.7 ps     -25.4 ps
4        24                386                   149      10.5%       -10.3 ps     -10.3 ps
5        7                 139                   71       10.5%       -1.4 ps      -1.4 ps
6 to 11  5 to 1            103 to 17             89       10.6%       +10.3 ps     0
=======  ================  ====================  =======  ==========  ===========  ========

6,145 cells were swapped in eleven rounds. In the final layout 8,806 of
82,836 logic cells are SLVT (10.6%, cap 25%, ``make g1150-checks``). The
last rounds each fix one reciprocal or plane path a few ps at a time,
because its cells are shared with paths that already meet the margin.

Hold
----

The faster cells shorten short paths too, mostly the scan inputs of swapped
flops, whose SLVT hold time is longer. Hold at FF fell from +10.5 ps to
+6.6 ps, with 54 ends below the 10 ps margin of the 1.1 stages.
``hold.tcl`` opens only the net into each of those ends to the repair,
locks every cell and every other net, and routes the changed nets alone:
54 BUFx2 hold buffers, 108 nets routed, one other net moved by the router,
and 161 fillers taken out under the new cells (47 put back).

=====================================  ==========  ==========  ==========
layout tool, routed, extracted         1.1         after swap  1.2
=====================================  ==========  ==========  ==========
setup, func SS (at 943 / 869 ps)       +6.6 ps     +10.3 ps    +10.3 ps
hold, func FF                          +10.5 ps    +6.6 ps     +10.0 ps
hold, func SS                          +28.2 ps    n/a         +19.8 ps
setup, shift SS                        +288.1 ps   n/a         +226.3 ps
=====================================  ==========  ==========  ==========

The worst setup path after the stage runs from
``gen_plane[0].u_plane.stage1_plane[2]`` to ``stage2_product[31]`` in plane
stage 2. Against the 1.1 layout the grade adds 54 cells and 54 nets,
changes the pins of 54 nets, reroutes one more, and swaps 6,145 cells;
no 1.1 cell is removed, moved or resized (``reports/changes.txt`` of the
finish stage). The LEF written from it equals the 1.1 LEF but for its
header line, so ports, pins, their order and the outline are kept.

Ports
-----

Worst setup path of each interface at SS with the fixed outside delays
(``make g1150-port-paths``). The budget is 869 ps less the outside delay
and the 30 ps setup uncertainty; inside is the budget less the slack.

==========  =======  ========  ======  ===========================
interface   outside  budget    slack   inside
==========  =======  ========  ======  ===========================
ray in      380 ps   459.0 ps  +138.2  320.8 ps (``ray_valid``)
ray out     380 ps   459.0 ps  +101.9  357.1 ps (``ray_ready``)
result in   380 ps   459.0 ps  +50.3   408.7 ps (``res_ready``)
result out  380 ps   459.0 ps  +92.0   367.0 ps (``res_valid``)
L1 in       470 ps   369.0 ps  +38.9   330.1 ps (``l1_req_ready``)
L1 out      470 ps   369.0 ps  +20.5   348.5 ps (``l1_rsp_ready``)
bus in      520 ps   319.0 ps  +96.6   222.4 ps (``bus_in[287]``)
bus out     520 ps   319.0 ps  +138.2  180.8 ps (``bus_out[142]``)
==========  =======  ========  ======  ===========================

Static IR drop
--------------

The grade keeps the 1.1 grid. Its current is higher, so each rail's drop
rises with it. A first sign-off run of the timing and layout groups on this
layout (run ``g1150_layout``, stopped once ``ir`` had passed, before the
timing audit ended) read 1.28% on VDD and 2.04% on VSS, against 1.22% and
1.88% in 1.1. The worst VDD point is
the 64x28 stash-tag SRAM, as in 1.1, and the worst VSS point a short row
segment at (81.0, 50.8) um beside record SRAM 1, which holds a clock leaf
buffer (``clkbuf_leaf_2``).

``make g1150-ir-probe`` timed the drop of both rails again in the layout
tool, with the sheet resistances that the sign-off command's drop analysis
sets, M8 and M9 at the M7 figure, the rails fed from the M9 shapes alone, and
the tool's own power at 0.1 activity. With the straps as built and with M8
made ideal the worst drops were 13.12 and 13.09 mV on VDD and 15.84 and
15.83 mV on VSS, so the M8 and M9 straps carry under 0.3% of either rail's
worst drop. No change to them can bring a rail back to its 1.1 figure. What
remains lies on M1 to M7, whose straps stand between routed signal wires,
and changing them would mean a new route of the block, which the method
keeps. The drops therefore stay above the 1.1 figures, within the block's
limit of 3%, and the integration notes give the smaller share left to the
top grid. This is listed as an open item.

Whole sign-off run
------------------

``signoff run signoff/solleret_itu_g1150.toml -j 8`` on this layout, alone
but for light scripts, ended after 63 minutes with every check passing but
``record``, which failed because ``runs/signoff.csv`` had no row for the
level yet (the release build writes it):

.. code-block:: text

   SIGNOFF FAIL solleret_itu_g1150 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   figures: bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65485 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12008 wire_length_um=5.9796e+05 power_mw=69.713 period_ns=0.869 setup_slack_ns=0.016773 hold_slack_ns=0.009301 timed_endpoints=71719 exceptions=18 excepted_endpoints=42107 max_delays_ns=15.869 rays_per_us=191.79

==============  ========  ========  ========  ========  ========  ========
slack (ps)      func SS   func TT   func FF   shift SS  shift TT  shift FF
==============  ========  ========  ========  ========  ========  ========
setup           +16.8     +133.4    +187.3    +232.1    +418.1    +524.0
hold            +19.4     +13.4     +9.3      +19.4     +13.4     +9.3
==============  ========  ========  ========  ========  ========  ========

The worst setup path runs from ``gen_plane[1].u_plane.stage2_product_zero``
to ``stage3_magnitude[34]`` (plane stage 3), and the worst hold path at FF
into a scan input in plane stage 2. Port skew at SS is 41.2 ps (limit
43.45 ps), as in 1.1, and clock slew 35.6 ps at TT. The static drop is
1.28% on VDD (at the stash-tag SRAM) and 2.04% on VSS, and the power 69.7
mW on the workload at TT, whose bench run clocks ``clk`` at 869 ps. The
frozen check kept ports, pins, pin order and outline (4 of 4), and the goals
passed: hit latency 35 cycles, 191.79 M rays/s, die 35,279 um2.

Unchecked
---------

- The swap and hold stages time the slow corner alone for setup; the fast
  corner's setup is read only from the final views and sign-off.
- The drop probe uses the layout tool's power, not the workload's, so only
  its ratios are used.
