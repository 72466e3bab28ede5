Scan output drivers
===================

The scan stitch adds one buffer between the last flop of each chain and its
``scan_out`` port. These buffers were created without a location, and the
detailed placer put them far from both ends of their nets. The layout tool's
own timing of the placed design still met, but stock OpenROAD, timing the
same DEF with the kit's wire values, found the port paths short:

.. code-block:: text

   Startpoint: u_apb.acknowledge$_SDFFE_PP0P_
   Endpoint: scan_out[10] (output port clocked by clk)
     1   53.1  100.9  117.4  377.4 v scan_out_driver_10/Y (BUFx3_ASAP7_75t_L)
                628.8  205.0  582.4 v scan_out[10] (out)

The buffer now starts at the place of the chain's last flop, and each chain's
loop of flops is cut behind the flop nearest its ``scan_out`` pin, with the
scan pins laid out on the north edge in chain order.

==========================  ================  =================
drivers                     layout tool WNS   OpenROAD WNS
==========================  ================  =================
unplaced                    +42.7 ps          -49.4 ps
at the last flop            +44.7 ps          +32.5 ps
==========================  ================  =================

The two timers differ most on long nets at ports, so ``make cross-check``
times every placed design with both.
