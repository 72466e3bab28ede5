Whole sign-off run at the frozen outline
========================================

The whole sign-off run (``signoff run signoff/solleret_itu.toml -j 8
--record``) on the layout of commit aa5fb25, rebuilt from a clean clone of
that commit (its routed DEF equal byte for byte to the working build), took
80 minutes. It passed 27 checks and failed one item of ``clocks``:

.. code-block:: text

   FAIL  clocks       15 of 17 items passed, 4808 s
           fail port_skew/func/SS/clk: 0.052675 ns (at most 0.04715), u_cache.g_slot[14].tag[7]$_DFF_P_/CLK at 0.3002, mean 0.2476; 2 of 1965 port registers over
           fail pending/slew/*: nothing fails under the pending row solleret_itu:clocks:slew/*: remove the row
   SIGNOFF FAIL solleret_itu (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock slew item that failed at commit 9929ac9 passed (52.2 ps at TT,
limit 60), so its pending row was removed. The run wrote
``runs/signoff.csv``.

==================  ========  ========  ========  ========  ========  ========
slack (ps)          func SS   func TT   func FF   shift SS  shift TT  shift FF
==================  ========  ========  ========  ========  ========  ========
setup               +23.4     +198.9    +256.6    +321.3    +505.7    +608.0
hold                +28.3     +17.3     +10.6     +28.3     +17.3     +10.6
==================  ========  ========  ========  ========  ========  ========

Other figures: static IR drop 1.22% on VDD and 1.56% on VSS, power 64.5 mW
on the workload at TT, die 35,278.9 um2, 65,556 cells in synthesis.

Cause
-----

Port skew counts the clock arrival at every register on a port path against
the mean arrival, at most 5% of the period. The slot tags of the instance
cache take the ray's tag at intake, so they are port registers, and each
slot's 16 flops sit behind a clock gate and the small leaf buffer (BUFx4)
that the tree stage gives every gate's output. The tree builder balances
gated branches only coarsely, and the gated slot branches arrived 40 to 55
ps after the mean at SS. The layout tool's figure for the same layout was
56.1 ps over all registers (run ``clock_figures``).

Fix
---

Commit c8eefc9 gives every gate's leaf a BUFx8, and a BUFx12f above 16
flops. The layout tool then reads the latest register 43.2 ps after the mean
at SS over all 13,330 registers (port registers included), setup +22.3 ps
at SS and hold +11.4 ps at FF after the ECO, with no router violation. That
layout is judged by the release run.
