Placed timing at SS
===================

The full design at one dot-product unit was taken through detailed
placement with timing repair, from a frozen copy of the working tree. Timing
is in the functional mode at SS, with scan flops, clock gates, 5% OCV
derates, 10% on the fakeram macros and 30 ps of setup uncertainty, and with
ideal clocks.

==============================  ==================
item                            value
==============================  ==================
cells after synthesis           65,186
registers                       13,408
die                             230.04 x 153.36 um
core                            225.72 x 149.04 um
utilization, floorplan          54.7%
utilization, after repair       56.1%
SLVT share                      3.3%
global placement overflow       0.096
scan chains on clk              16 of 832 or 833
scan chain on pclk              73 flops
==============================  ==================

==================================  ==========  ========
timer                               WNS         TNS
==================================  ==========  ========
layout tool, after global place     -9.0 ps     -9.0 ps
layout tool, after repair           +41.5 ps    0
stock OpenROAD, same DEF            +49.2 ps    0
==================================  ==========  ========

The target for this stage was a WNS no worse than -47 ps (5% of the
period), so no RTL change is asked for. The worst paths after repair, by
unit, are these:

.. code-block:: text

   u_cache.retry_valid -> u_cache.g_line[7].state[0]                 +41.5 ps
   u_datapath.offset_select[1][4] -> u_offset.stage1_part[1][31]     +50.7 ps
   u_cache.beat_line[3] -> u_issue.issue_line[2]                     +53.3 ps
   u_dot.stage1_weight[1][0] -> u_dot.stage2_clamped_gap[2][5]       +53.5 ps

The cache's retry path and the path from a fill to the issue choice run
through some 25 gates each, and they are the first that a clock tree or routing
will push over. Hold before the clock tree (-8.1 ps) is not a result.

Stage run times on 8 threads: synthesis 35 s, floorplan to grid 14 s, scan
swap 4 s, global placement 28 s, scan stitch 7 s, detailed placement and
repair 20 s. The early sign-off run took 294 s and passed its placement
(taps), exceptions, constrained and sdc checks, and the stitched netlist was
proved equal to the RTL in 36 s. The same inputs gave the same slack on a
second run.

Not checked at this stage: hold at FF, clock skew, IR drop, routing
congestion and DRC, which wait for the clock tree and routing.
