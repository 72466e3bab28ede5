Clock figures of the routed layout
==================================

The integration notes need the insertion delay, skew and slew of both clocks
at SS and FF. The tree stage reports them only with both corners loaded and
on placement wires, so ``make clock-figures`` times the routed ECO database
(``13_eco``) in one layout tool session per corner (SS, FF and TT) under the
functional constraints, on freshly extracted wires
(``flow/clock_report.tcl``). The database is read and never rebuilt.

Each arrival is the midpoint of the early and late arrival of the rising
edge, as the port budgets count it. It runs from the clock edge at the port
and includes the delay of the ``BUFx2_ASAP7_75t_L`` that the constraints
place at every input, which the ``roots`` row shows. Registers are the flops
of each clock, SRAMs the seven macro clock pins and gates the clock pins of
the ICG cells.

Two layouts were measured: that of commit d2bed3c, the first built with the
frozen outline, and that of commit a90f04c, rebuilt from the tree stage on
with a larger clock leaf buffer (below). The second is the one that the
integration notes describe, and its pin and supply strap positions were read
from the DEF of the same stage.

.. code-block:: text

   stage 13_eco, corner ss, functional constraints, extracted wires
   clock  sinks        pins      min     mean      max   spread  max slew  worst pin
   clk    registers   13330    227.0    246.6    302.7     75.7      74.7  u_cache.g_slot[20].index[5]$_DFF_P_/CLK
   clk    SRAMs           7    152.9    230.9    284.1    131.2      43.6  u_stash_tag.u_macro/clk
   clk    gates         225    140.8    202.0    236.7     95.9      51.1  u_reorder.u_out_gate.u_cell/CLK
   clk    roots           1      6.7      6.7      6.7      0.0      19.7  clkbuf_0_clk/A
   clk    port            1        -        -        -        -      19.7  clk
   pclk   registers      80     87.8     88.5     89.2      1.5      20.0  u_apb.response_data[11]$_SDFF_PP0_/CLK
   pclk   roots           4     22.7     23.3     23.8      1.1      57.6  clkbuf_1_2__f_pclk/A
   pclk   port            1        -        -        -        -      57.1  pclk
   stage 13_eco, corner ff, functional constraints, extracted wires
   clk    registers   13330    136.2    149.2    179.4     43.2      42.6  u_cache.g_slot[24].index[5]$_DFF_P_/CLK
   clk    SRAMs           7     96.5    139.3    168.0     71.5      22.0  u_stash_tag.u_macro/clk
   clk    roots           1      4.0      4.0      4.0      0.0      10.9  clkbuf_0_clk/A
   clk    port            1        -        -        -        -      10.8  clk
   pclk   registers      80     48.2     49.3     50.4      2.2      12.1  u_apb.response_data[11]$_SDFF_PP0_/CLK
   pclk   roots           4     11.9     12.6     13.1      1.1      30.4  clkbuf_1_2__f_pclk/A
   pclk   port            1        -        -        -        -      29.4  pclk
   stage 13_eco, corner tt, functional constraints, extracted wires
   clk    registers   13330    168.9    184.3    224.1     55.2      53.0  u_cache.g_slot[20].index[5]$_DFF_P_/CLK

``pclk`` has no SRAM and one clock gate (49.5 ps at SS, 26.4 ps at FF). The
``pclk`` port drives four tree buffers directly (9.4 fF in a functional FF
view written from the same database in this run's folder, against 2.9 fF on
``clk``), so the port's own slew is 57.1 ps at SS with the assumed BUFx2.
The same view gives ``rst_n`` and ``presetn`` a setup arc against their
clock and ``scan_en`` no arc.

Late clock leaf of the retry register
-------------------------------------

On the layout of d2bed3c the latest register arrival and the worst clock
slew were both on the 22 flops of the cache's retry register
(``u_cache.retry_line``, ``retry_slot`` and ``retry_tag``):

.. code-block:: text

   stage 13_eco, corner tt, functional constraints, extracted wires
   clk    registers   13330    169.2    184.5    225.0     55.8      62.3  u_cache.retry_line[2]$_DFF_P_/CLK

Their clock came from the ICG ``u_cache.u_retry_gate`` through one
``BUFx4_ASAP7_75t_L`` (``clock_leaf8883``), which the tree stage adds on
every net that drives register clock pins straight from a clock gate. That
buffer alone took 56.9 ps at SS and gave 62.3 ps of slew at TT, over the
60 ps that sign-off allows there. The same leaf launched the worst setup
path, from ``u_cache.retry_line[1]`` to ``u_cache.g_line[7].state[0]``.

Commit a90f04c gives such a net a ``BUFx8_ASAP7_75t_L`` when it has more
than 16 clock pins (``cts(leaf_buffer)``, ``cts(small_buffer_loads)``), and
its layout was rebuilt from the tree stage on. Each corner of both databases
was also timed alone with ``flow/corner_timing.tcl`` (functional mode, in
this run's own folder):

=============================================  ==========  ==========  ===========
figure (layout tool, extracted wires)          23f17fe     d2bed3c     a90f04c
=============================================  ==========  ==========  ===========
worst register clock slew, TT                  57.8 ps     62.3 ps     53.0 ps
latest register arrival, ``clk``, SS           not read    304.0 ps    302.7 ps
setup, SS                                      +21.4 ps    +4.4 ps     +17.7 ps
hold, FF                                       +10.4 ps    +10.7 ps    +10.5 ps
=============================================  ==========  ==========  ===========

The 23f17fe column is from the figures of the record ``signoff_whole``,
whose slew figure covers every clock pin, gates included. The worst setup
path of the rebuilt layout runs from
``u_datapath.gen_plane[2].u_plane.stage1_plane[3]`` to ``stage2_product[31]``
of the same plane unit.

Not checked
-----------

* The figures are the layout tool's. Sign-off's own clock slew read 1.7 ps
  below the layout tool's on the 23f17fe layout, and the sign-off command's
  ``clocks`` check has not been run on either layout measured here.
* The shift mode was not timed. With ``scan_en`` held at 1 the timer passes
  no edge through the ICG cells, so gated registers would read no arrival.
* The SRAM clock pins are timed with the kit's typical SRAM view at every
  corner, so their arrivals and slews are estimates.
* A session that cannot load its corner, and a database that does not
  exist, stop ``make clock-figures`` with an error (tried with a corner
  ``xx`` and a stage ``no_such``).

Release layout
--------------

The layout of release 1.0 (commit ec3f2bc, every clock gate's leaf on a
BUFx8) was measured in the same way, and the integration notes give its
figures:

.. code-block:: text

   clock  sinks        pins      min     mean      max   spread  max slew  worst pin
   ss:
   clk    registers   13330    226.7    244.3    287.5     60.8      52.7  u_datapath.direction_hold[1][28]$_DFF_P_/CLK
   clk    SRAMs           7    152.0    230.3    284.1    132.1      43.6  u_stash_tag.u_macro/clk
   pclk   registers      80     87.2     88.2     88.9      1.7      21.0  u_apb.releasing$_SDFFE_PP0P_/CLK
   pclk   port            1        -        -        -        -      56.2  pclk
   ff:
   clk    registers   13330    136.2    148.0    172.0     35.8      28.7  u_datapath.matrix_hold[1][1][12]$_DFF_P_/CLK
   pclk   registers      80     48.0     49.3     50.4      2.4      12.1  u_apb.releasing$_SDFFE_PP0P_/CLK
   tt:
   clk    registers   13330    168.8    182.6    213.9     45.1      36.5  u_datapath.direction_hold[1][28]$_DFF_P_/CLK

The latest ``clk`` register now arrives 43.2 ps after the mean at SS, where
the slot gates' flops arrived 56.1 ps after it on BUFx4 leaves.
