Runs
====

Each row is one run of the flow on the full design, in the functional
mode. Setup slack is at SS. Up to detailed placement it is from the layout
tool's own timing with ideal clocks, OCV derates and uncertainty, so hold
there is only indicative. From the clock tree on, clocks are propagated and
hold is the worst of SS and FF. After the tree each corner is timed alone on
placement wires, at global routing both corners are timed together on the
global routes, and from detailed routing on each corner alone on extracted
wires. Overflow is the global placer's density overflow up to detailed
placement, and the global router's overflow against the tracks after it.
DRC is the router's count. Area is the design area, macros included. A
release's row gives the sign-off command's slack of the released layout
(setup at SS, hold the worst of every corner and mode). A record in this
folder tells what each run decided.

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
tree, first            clock tree       +19.4     0        +1.0      n/a       n/a    19,672     ``clock_tree``
routed, no wires       detailed route   +72.6     0        -47.2     0         0      19,672     ``routed_parasitics``
routed, extracted      routed ECO       +22.7     0        +4.9      0         0      19,672     ``routed_parasitics``
port buffers           clock tree       +17.1     0        +1.9      n/a       n/a    20,049     ``port_buffers``
port buffers           global route     +31.8     0        +10.1     0         n/a    20,154     ``port_buffers``
port buffers           routed ECO       +25.1     0        +10.0     0         0      20,154     ``port_buffers``
port buffers kept      routed ECO       +21.5     0        +9.6      0         0      20,055     ``signoff_full``
small SRAM straps      power grid       n/a       n/a      n/a       n/a       n/a    n/a        ``signoff_full``
packed RTL arrays      routed ECO       +33.4     0        +9.7      0         0      20,216     ``signoff_full``
small SRAM grid        routed ECO       +21.8     0        +8.8      0         0      20,332     ``ir_grid``
base write barrier     routed ECO       +20.1     0        +3.4      0         0      20,095     ``review_barrier``
packed arrays, ECO 10  routed ECO       +21.6     0        +10.3     0         0      20,280     ``review_barrier``
SRAM and gate twins    routed ECO       +21.4     0        +10.4     0         0      20,234     ``signoff_whole``
frozen outline         routed ECO       +4.4      0        +11.4     0         0      20,022     ``frozen_outline``
frozen, gate leaf x8   routed ECO       +17.7     0        +10.5     0         0      20,050     ``frozen_outline``
gate leaves x8         routed ECO       +22.3     0        +11.4     0         0      20,063     ``signoff_frozen``
release 1.0            sign-off         +32.2     0        +10.6     0         0      20,063     ``release_1_0``
ECO of change 1        ECO finish       +6.6      0        +10.5     0         0      20,064     ``eco1``
release 1.1            sign-off         +15.5     0        +10.6     0         0      20,064     ``release_1_1``
1.1 at 869 ps          routed 1.1       -66.6     -14,369  n/a       n/a       n/a    20,064     ``g1150_estimate``
grade swap and hold    grade finish     +10.3     0        +10.0     0         0      20,068     ``g1150``
grade, whole run       sign-off         +16.8     0        +9.3      0         0      20,068     ``g1150``
1.2, first build       sign-off         +16.8     0        +9.3      0         0      20,068     ``release_1_2``
release 1.2            sign-off         +16.8     0        +9.3      0         0      20,068     ``release_1_2``
release 1.3, on 1.0    sign-off         +32.2     0        +10.6     0         0      20,063     ``release_1_3``
release 1.3, on 1.1    sign-off         +15.5     0        +10.6     0         0      20,064     ``release_1_3``
release 1.3, on 1.2    sign-off         +16.8     0        +9.3      0         0      20,068     ``release_1_3``
=====================  ===============  ========  =======  ========  ========  =====  =========  =============================
