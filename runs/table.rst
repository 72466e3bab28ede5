Runs
====

Each row is one run of the flow on the full design at SS, in the functional
mode. Slack is from the layout tool's own timing of the placed design with
ideal clocks, OCV derates and uncertainty, so hold before the clock tree is
only indicative. Overflow is the global placer's final density overflow.
There is no DRC count before routing. Area is the design area, macros
included. A record in this folder tells what each run decided.

=====================  ===============  ========  =======  ========  ========  =====  =========  =============================
run                    stage reached    WNS (ps)  TNS      hold      overflow  DRC    area um2   record
=====================  ===============  ========  =======  ========  ========  =====  =========  =============================
synthesis, 1 unit      synthesis        +2 est.   n/a      n/a       n/a       n/a    17,114     ``synthesis_dot_units``
synthesis, 2 units     synthesis        +2 est.   n/a      n/a       n/a       n/a    21,582     ``synthesis_dot_units``
CI, working tree       scan stitch      +29.7     0        n/a       0.100     n/a    n/a        ``equivalence_moving_rtl``
threshold free         global place     +3.6      0        n/a       0.099     n/a    n/a        ``threshold_creep``
grid without M7        power grid       n/a       n/a      n/a       n/a       n/a    n/a        ``grid_m7_straps``
scan drivers unplaced  detailed place   +42.7     0        -8.6      0.099     n/a    n/a        ``scan_out_driver``
bus flops free         detailed place   +44.7     0        -8.6      0.099     n/a    18,703     ``bus_stage_regions``
placed                 detailed place   +41.5     0        -8.1      0.096     n/a    18,874     ``placed_timing``
=====================  ===============  ========  =======  ========  ========  =====  =========  =============================
