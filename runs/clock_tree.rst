Clock tree
==========

The tree stage starts from the detailed placement and builds one tree for
``clk`` and one for ``pclk``, each from its pin on the north edge. The
builder works through the 225 clock gates of ``clk`` and the one of
``pclk``, and is bounded to 30 ps of skew, because registers on port paths
must stay within 30 ps of the mean arrival. Clock wires are estimated with
M5's values and routed on M4 to M7.

SRAM clock pins
---------------

Left on the clock, the seven SRAM clock pins would get a macro tree of
their own. They are taken off the clock before the tree is built, and each
is then joined to the leaf net of the ungated register tree whose driver is
nearest its pin (8 to 60 um away). The SRAMs are then clocked with the
registers around them, within the tree's own skew.

Small clocks
------------

The builder left 132 clock gates driving their registers straight, without
a buffer. Each of these nets gets one buffer after the tree, so that every
clock net has a tree. This adds one buffer delay (about 15 ps at SS) to
those branches, which the later hold and setup repair sees.

Clock wire rule
---------------

The first run gave every clock net a rule of double width and double
spacing. The router could not keep the double width on any layer of ASAP7,
because the cuts under a wider wire would have to grow with it, and it
wrote all 26,276 um of clock wire at the least width and without the extra
spacing (``tools/logs/clock_tree.txt``). The rule is now double spacing at
the normal width. The router keeps it on all but 1,931 um, which are the
short pieces that enter the register pins.

==========================  ==================  ================================
rule                        clock wire kept     wire written without the rule
==========================  ==================  ================================
double width and spacing    none                26,276 um
double spacing              all but pin access  1,931 um
==========================  ==================  ================================

Hold repair
-----------

After the tree the constraints are read again with propagated clocks and
the scan enable left free, so that the shift paths into the scan inputs are
timed too. Setup is repaired at SS, and hold at SS and FF with 10 ps of
margin, in one session with both corners loaded. The FF figures below are
from a session with FF alone.

In the final layout 10,730 hold buffers stand before 5,619 endpoints, most of
them scan inputs, where one flop's output feeds the next flop of its chain
directly:

=======================  ==========
endpoint                 endpoints
=======================  ==========
scan input (SI)          3,641
data input (D)           1,367
logic gate inputs        562
SRAM pins                49
=======================  ==========

The rest of the hold buffers stand in chains of two or more in front of
these endpoints.

Results
-------

Timing after the tree stage, on placement wires, each corner alone
(``make cts``):

===========================  ==============
item                         value
===========================  ==============
clk sinks                    13,328
clk tree buffers             777
clk latency at SS            249 to 274 ps
clk skew at SS               24.8 ps
pclk sinks and buffers       80 and 8
largest register clock slew  59.1 ps at SS
func SS setup WNS            +17.1 ps
func SS hold                 +19.8 ps
func FF hold                 +1.9 ps
design area                  20,049 um2
===========================  ==============

The shift mode has the same hold figures. Hold at FF is thin here because
placement wires overstate the delay of short data nets. On the routed and
extracted design it is +10.0 ps (``runs/table.rst``).
