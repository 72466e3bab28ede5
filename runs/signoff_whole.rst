Whole sign-off run and the clock slew at TT
===========================================

The whole sign-off run (``signoff run signoff/solleret_itu.toml -j 8
--record``) on the layout of commit 9929ac9 took 79 minutes, most of it in
the timing audit, which now takes about a second a port. It passed 27 checks
and failed one:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4744 s
           fail slew/func/TT: 83.459 ps (at most 60), u_reorder.finished[49]$_SDFFE_PP0P_/CLK; 16 of 13410 pins over
           fail slew/shift/TT: 83.459 ps (at most 60), u_reorder.finished[49]$_SDFFE_PP0P_/CLK; 16 of 13410 pins over
   SIGNOFF FAIL solleret_itu (not signed off): 27 passed; failed: clocks

Among the checks that passed: slack (setup +21.6 ps at SS, hold +10.3 ps at
FF), electrical, rtl (every register), equiv, gatesim (24 of 24), bench (12
runs), coverage (lines and branches 100%), mutants (29 of 30 and 19 of 20),
crossings, sdc, constrained, exceptions, ir (1.90% on VDD, 1.21% on VSS),
power (65.0 mW on the workload at TT), drc, lvs and routing. Port skew was
37.9 ps at SS against 47.2 ps allowed. The run wrote ``runs/signoff.csv``.

Cause
-----

The failing pins sit on the clock leaf that the reorder SRAM's clock pin
joined. Once full leaves were skipped, the pin joined a leaf 40.1 um from
its driver, and the SRAM's pin and the long wire slowed that leaf's edge for
its 16 flops.

Fix
---

Commit 23f17fe gives each SRAM clock pin a twin of the nearest register
leaf's driver, on that driver's parent net and placed at the pin, so that
the SRAM keeps the leaf's arrival and has a short wire of its own. Clock
gates that the tree builder hung on a trunk net more than 50 um from its
driver get a twin of the trunk driver in the same way (the L1 beat gate, a
dot-product stage gate and the intake skid gate). A first version that gave
every gate on a trunk net a twin (30 twins) lost setup, down to +0.3 ps at
SS after the ECO, and was not kept.

Figures
-------

===========================================  ==============  ==============
figure                                       9929ac9         23f17fe
===========================================  ==============  ==============
worst register clock slew, TT (sign-off)     83.5 ps         56.1 ps
worst clock pin slew, TT (layout tool)       not measured    57.8 ps
setup, SS, after the ECO (layout tool)       +15.0 ps        +21.4 ps
hold, FF, after the ECO (layout tool)        +10.5 ps        +10.4 ps
===========================================  ==============  ==============

The layout tool's figure comes from its own TT timing of the routed
database with the ECO stage's extracted parasitics, over every ``CLK`` pin,
clock gates included. The sign-off figure for 23f17fe is read from the
timing data of run ``twin3_check`` (``--only slack,electrical,clocks``),
whose ``slack`` and ``electrical`` checks passed, with setup +28.8 ps at SS
and hold +8.2 ps at FF in its timing data; its ``clocks`` verdict waits for
the timing audit.
