Frozen outline
==============

The floorplan stage sized the die from each netlist, taking the nearer of
two whole numbers of row groups to a 54% target. The base write barrier's
196 cells moved that target past the midpoint, so the layouts after commit
09bc3d5 had a die of 233.28 by 155.52 um (36,279.7 um2 in the whole run of
commit 9929ac9), one row group taller than the outline frozen with the RTL.

Commit 24b576f gives die and core as fixed settings (die 230.04 by 153.36
um, core 225.72 by 149.04 um at 2.16 um from every die edge, 552 rows of
4,180 sites). The floorplan stage reports the utilization that the netlist
gives in them and stops with FLOW-013 outside the band from 52% to 57%.
check-floorplan holds the DEF to the same numbers and fails on a copy whose
die is one row group taller (``frozen die``); the floorplan stage fails on a
band moved above the netlist (``make flow-fails``, case ``band``).

.. code-block:: text

   floorplan: utilization 0.5483 in the frozen 225.72 x 149.04 um core (band 0.52 to 0.57)
   pass frozen die: 0.000 0.000 230.040 153.360 um, frozen 0 0 230.04 153.36
   pass frozen core: 2.160 2.160 227.880 151.200 um, frozen 2.16 2.16 227.88 151.2

Re-closing at the frozen outline
--------------------------------

The first layout in the frozen outline (commit 24b576f) routed clean, with
setup +4.4 ps at SS in the layout tool and +12.8 ps in sign-off's timing
(run ``frozen_check``, ``--only slack,electrical``, both passed). Its TT
timing data showed the retry gate's 22 flops in the instance cache at 60.0
to 60.3 ps of clock slew, over the 60 ps limit of the ``clocks`` check. The
flow gives every clock gate's output a small leaf buffer (BUFx4) so that no
gated clock is left without a tree, and 22 loads are more than it drives
within the limit; the 64 gates of 16 slot flops read at most 51 ps on it.
Commit a90f04c gives a gate with more than 16 clock loads a BUFx8 leaf
instead. The worst setup path of 24b576f launched from those flops, so setup
recovered too.

==================================  ==============  ==============  ==============
figure                              23f17fe         24b576f         a90f04c
==================================  ==============  ==============  ==============
die (um)                            233.28 x 155.52 230.04 x 153.36 230.04 x 153.36
utilization at the floorplan        53.3%           54.8%           54.8%
utilization routed (make checks)    not measured    not measured    59.6%
global route overflow (tracks)      0               0               0
router DRC, routed / after the ECO  0 / 0           0 / 0           0 / 0
setup func SS, global route         not kept        not kept        +14.3 ps
setup func SS, after the ECO        +21.4 ps        +4.4 ps         +17.7 ps
hold func FF, after the ECO         +10.4 ps        +11.4 ps        +10.5 ps
hold func SS, after the ECO         not kept        +30.7 ps        +29.4 ps
setup shift SS, after the ECO       not kept        not kept        +315.9 ps
setup func FF, after the ECO        not kept        +247.1 ps       +255.9 ps
worst register clock slew, TT       56.1 ps         60.3 ps         see below
==================================  ==============  ==============  ==============

Slacks are the layout tool's. For a90f04c each corner and mode is timed
alone on the ECO stage's extraction (``make eco`` and its global-route
views); for the other two they are the ECO stage's own report. Overflow is against the tracks: the global router used part of its
25% reserve on 26 edges of a90f04c and left no edge short of tracks. Clock
slew is sign-off's TT figure (runs ``twin3_check`` and ``frozen_check``).
