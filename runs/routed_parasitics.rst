Timing of the routed design
===========================

The first detailed route came out clean, and its timing at FF showed 545
hold misses down to -47.2 ps, most of them at the write data pins of
``u_record0`` and ``u_record2``. The same paths had met at the global route
by about 15 ps. The path to one such pin showed no wire at all:

.. code-block:: text

   Startpoint: u_cache.beat_data[209]$_DFF_P_
   Endpoint: u_record0.u_macro (rising edge-triggered flip-flop clocked by clk)
     15.0   22.5   12.4  112.3 ^ _081158_/Y (INVx4_ASAP7_75t_L)
            16.9    0.0  112.3 ^ u_record0.u_macro/wd_in[209] (fakeram7_64x256)
   ...
                          -47.2   slack (VIOLATED)

The net from that inverter runs to three SRAMs over more than 100 um and
was reported with no wire capacitance. The extraction had run, but its
result never reached the timer, which in OpenROAD takes extracted wires
only through a SPEF file. Every stage that times a routed design now
extracts, writes the SPEF and reads it back once for each loaded corner
(``extract_wires`` in ``flow/session.tcl``). With the wires in place the
same pin meets hold by 43.2 ps, and no hold miss is left:

==================  ==============  ==============  ==============
timing of route     func SS setup   func SS hold    func FF hold
==================  ==============  ==============  ==============
without wires       +72.6 ps        -42.6 ps        -47.2 ps
with extraction     +22.7 ps        +24.3 ps        +4.9 ps
==================  ==============  ==============  ==============

Both rows are from the run before the port buffers. The setup figure
without wires was too kind by 50 ps, so no routed figure before this fix
stands.
