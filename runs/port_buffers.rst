Port buffers
============

The first quick sign-off run (slack, electrical and clocks) on the routed
layout passed every slack item in both modes and at all three corners, and
failed one electrical item:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 496 s
           fail port_buffers: 84 ports meet logic with no buffer or pad between:
                apb_paddr[0], apb_paddr[10], apb_paddr[11], apb_paddr[1], apb_paddr[2] and 79 more
   FAIL  slack        42 of 43 items passed, 499 s
           fail pending/*: nothing fails under the pending row solleret_itu:slack: remove the row

Synthesis and placement leave most ports wired straight to a register, and
some to logic (the APB address and control, ``ray_valid``, ``res_ready``,
some ray bits whose nets also feed a hold buffer, and four outputs). The
tree stage now puts one BUFx2 on every port that does not already meet a
single buffer, before the clock tree, so that timing repair and hold repair
see it. That is 1,549 buffers, about 135 um2. In the first whole run eleven APB
inputs were flagged again, because timing repair had taken their buffers
out. The port buffers are now kept from repair (``set_dont_touch``).

=========================  ===========  =============  ===============
layout                     before       port buffers   buffers kept
=========================  ===========  =============  ===============
ports flagged by sign-off  84           11             see below
func SS setup, routed      +22.7 ps     +25.1 ps       +21.5 ps
func SS hold, routed       +24.3 ps     +25.7 ps       +26.0 ps
func FF hold, routed       +4.9 ps      +10.0 ps       +9.6 ps
design area                19,672 um2   20,154 um2     20,055 um2
=========================  ===========  =============  ===============

The slack figures are the layout tool's, each corner alone, on extracted
wires. The verdict on the last layout is in ``runs/signoff_full.rst``.

The same run had not finished its clocks check after 30 minutes. Its timing
session at SS was working through the 1,573 ports one at a time, at about
one every 9 s, and was stopped so that the whole run could start on the
layout with port buffers. The clock skew and slew figures therefore come
from the whole run (``runs/signoff_full.rst``).
