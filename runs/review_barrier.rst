Base write barrier, clock leaves and the RTL reader's names
============================================================

Three runs of the whole flow followed the base write barrier (commit
09bc3d5), each judged by ``signoff run --only`` on the routed design.

Fan-out of a clock leaf
-----------------------

The first whole sign-off run failed ``electrical`` on one clock leaf:

.. code-block:: text

   fail fanout/*: clkbuf_leaf_136_clk drives 25 pins (at most 24)

The tree stage takes the SRAM clock pins off before the tree is built and
joins each one to the nearest register leaf afterwards. One leaf already
drove 24 flops. The join now skips leaves at the SDC's fan-out limit. The
stash data SRAM then joins a leaf 60.9 um from its driver instead of the
full one nearer to it. On the barrier RTL (run ``se_barrier``)
``electrical`` passed all 20 items and ``slack`` all 42, with setup +20.1
ps at SS and hold +3.4 ps at FF, the latter from ``u_cache.beat_data[78]``
to the data pin of ``u_record2``.

Hold margin of the routed ECO
-----------------------------

The routed ECO repaired hold only below 5 ps of its own slack, and the
layout tool read +5.1 ps where sign-off read +3.4 ps. The margin is now 10
ps. The ECO inserted 1,481 hold buffers and routed 3,805 nets again with no
router violation. Design area went from 20,159 to 20,280 um2 (59%).

Names of unpacked arrays
------------------------

The ``rtl`` check left 564 of 13,408 registers unproved (run ``rtl_probe``
on the previous layout, and the same count on the barrier layout). Its
reader flattens an unpacked array with element 0 on the top bits, so
``logic empty [4]`` reads as ``empty[3:0]`` with element 0 at bit 3, while
synthesis names each element. The four ``empty`` bits of the box test were
paired with the wrong ones, and with them ``hit`` and ``order``. In the
dot product 51 bits of ``stage1_mantissa_b``, ``stage2_high`` and
``stage3_term`` found no partner, so the 548 aligner registers that read
them had no proof. Listing the dot product under ``[[retimed]]`` only moved
the failure to the registers it feeds (588 unproved), and synthesis with
the reader's naming renamed 2,652 registers and joined rows of another
array, so neither was kept.

Commit 0458189 packs every array of the dot product and the box test. The
unit benches at both DOT_UNITS and the bench passed unchanged, and the
stitched netlist is proved equal to the RTL (``make equivalence``).

Results
-------

==============================  ==========  ==========  ===========
figure                          se_barrier  pack_check  limit
==============================  ==========  ==========  ===========
cells after synthesis           65,382      65,563      about 66,000
registers                       13,410      13,410
setup, func, SS (ps)            +20.1       +21.6       0
hold, func, FF (ps)             +3.4        +10.3       0
rtl, registers proved           not run     13,410      all
electrical                      pass        pass
design area (um2)               20,095      20,280
router violations               0           0           0
==============================  ==========  ==========  ===========

In ``pack_check`` the ``rtl`` check proved 12,941 next states outright and
469 (the L1 request address among them) by 64 random runs of 20,000 cycles,
which the check accepts with a note. Its only failure was the pending row,
which was then withdrawn. Both runs left out every other check.
