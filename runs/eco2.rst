Change 2: the answer words at a core reset, as an ECO on three routed databases
===============================================================================

Change 2 stops a core reset from reloading the APB answer words while the
APB side is taking them (specification, Change 2 ECO). Its RTL is the patch
``eco/change2/rtl.patch``, and each product's layout is its routed database
edited by the change 2 stage (``make eco2``, ``make eco1-eco2``, ``make
g1150-eco2``, scripts in ``eco/change2/layout``). This record gives the
cause, the edit, the figures before and after, and what went unchecked.

Cause
-----

A core reset cleared the acknowledge at its first ``clk`` edge while the APB
side's request was still up. At the next edge ``request_seen`` was high and
``acknowledge`` low, so the answer gate opened and loaded the error answer
over the answer of an access that the core had already performed. An APB
side that had taken the earlier acknowledge into its synchronizer took the
words two ``pclk`` edges later, in the failing case 0.31 ns after they had
changed, less than the one core period that the constraints allow a word
to settle. The same path is in the frozen 1.0 RTL and in the change 1
patch, so releases 1.0, 1.1 and 1.2 all had it.

The mend keeps the acknowledge out of the core reset: answer sets it and a
low ``request_seen`` clears it, as outside a reset. A request is then
answered once, and its words stay as they are until the core has seen the
request fall.

The edit
--------

The routed netlists of all three releases compute the acknowledge's next
state in one gate, ``_085164_`` (AND3x1, LVT in all three), of
``request_seen`` (``_017899_``, an inverter of the second synchronizer
stage's QN), the buffered inverted core reset (``net1295``, a BUFx4 with 24
loads from ``u_core_reset.stage[2]``) and ``answer | acknowledge``
(``_029881_``). The new next state is the same gate with the reset input
moved onto ``_017899_``, which already drives its A input:

.. code-block:: text

   edit: _085164_ (AND3x1_ASAP7_75t_L) pin B from net1295 to _017899_
   route: the router moved 0 other nets

``eco/change2/layout/edit.tcl`` finds the flop by its register name, takes
the gate that drives its D pin, traces each input back through buffers and
inverters, and stops unless the gate is an AND3 with exactly one input from
the core reset synchronizer's last stage and one from the request
synchronizer. It routes the two nets whose pins changed again from an
incremental global route, and counts the other nets whose wires moved.
The finish stage compares every cell and net with the start database and
stops if a cell was added, removed, resized or moved.

=====================  ==========  ==========  ==========
against the start      1.0         1.1         1.2
=====================  ==========  ==========  ==========
cells changed          0           0           0
nets with other pins   2           2           2
other nets rerouted    0           0           0
router DRC             0           0           0
antenna violations     0           0           0
edit stage             19 s        18 s        20 s
=====================  ==========  ==========  ==========

Timing
------

Worst slack by the layout tool, each mode and corner timed alone on its own
extraction (``make *-timing``), in ps. Every figure equals the start
layout's within 0.02 ps.

=============  ===============  ===============  ===============
view           1.0 with change  1.1 with change  1.2 with change
               2 (start)        2 (start)        2 (start)
=============  ===============  ===============  ===============
func SS setup  +22.25 (+22.25)  +6.62 (+6.62)    +10.32 (+10.32)
func SS hold   +28.17 (+28.17)  +28.17 (+28.17)  +19.84 (+19.84)
func FF hold   +10.47 (+10.47)  +10.48 (+10.48)  +10.02 (+10.02)
shift SS       +292.34          +288.12          +226.31
setup          (+292.32)        (+288.10)        (+226.30)
=============  ===============  ===============  ===============

The start figures of 1.0 come from the same timing script run on the 1.0
ECO-stage database, those of 1.1 and 1.2 from their own timing views. The
layout tool's figures are not the sign-off command's, which read 1.0, 1.1
and 1.2 at +32.2, +15.5 and +16.8 ps of setup at SS.

Equivalence
-----------

The equivalence tool compares each edited netlist with the synthesis of its
patched RTL register by register, scan held off (``make eco2-equivalence``,
``make eco1-eco2-equivalence``, ``make g1150-eco2-equivalence``). All three
are equivalent, in 17 s or less. The start netlist against the same
synthesis must fail, and does, at the acknowledge alone:

.. code-block:: text

   Found difference for PO: u_apb.acknowledge$_SDFFE_PP0P_:data (index 0)

The synthesis of the patched RTL is not proved equal to the patched RTL by
the project's own rules. The sign-off command's ``equiv`` and ``rtl`` checks
compare the final netlist with both.

Test
----

The short_reset run of the patched bench sweeps 56 short core resets across
the ``pclk`` edge that completes reads and counter writes, and
``tests/answer_watch.sv`` watches the answer words in every run
(``tb/README.rst`` in a patched copy, Answer at a core reset). Both pass on
1.0 and 1.1 with change 2, and both fail with the change taken back (``make
eco2-bench-fails``). All of it is zero-delay simulation: neither can show a
mixed answer or a metastable flop, and no timed netlist case was run.

Checks and views
----------------

The project's checks pass on all three layouts: SLVT share 3.2%, 3.2% and
10.6%, 29 stages within their window, the largest fan-out 23 of 24, 17 chains
flush through 256 bits, and the reset X check. The hand-off views of each
level have the same pins and arcs as those of the release it changes, with
figures within 0.31 ps (``views/README.rst``).
