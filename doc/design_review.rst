Solleret-ITU design review
==========================

The architecture plan was reviewed independently before design work began.
Concrete cases were worked through it and its budgets recomputed, and each
finding was shown with a failing case. The plan was fixed as below before the
specification was written. The status column says whether the covering test
or run exists and passes on the current RTL. Planned means that it does not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 3 33 6 26 24 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The box test with a round-to-nearest reciprocal misses boxes that the
       exact ray hits. With o = 0 and d = (0x3FE771D0, 0x3FE88A9E, 1.0), a
       child over x 211 to 255 and y 0 to 212 is hit exactly (entry
       116.69316253, exit 116.69316275), but 211 r_x rounded down is
       116.69316864 and 212 r_y rounded up is 116.69316101. A second case
       with an offset origin misses near t = 1.878.
     - high
     - After the directed rounding, every entry distance steps one ulp down
       and every exit distance one ulp up, in the model and in the RTL.
     - Containment self-test of the reference model against exact rational
       arithmetic over random slabs. Both cases as directed vectors in the
       ``special`` set, run by the ``special`` bench run.
     - passes: ``make model-selftest`` and the ``special`` run
   * - 2
     - A reciprocal that flushes to zero (``|d| > 2^126``) collapses the slab
       to [0, 0]. With o_x = -2^127, d_x = 2^127 and t_min = 0.5 the exact
       ray hits near t = 1, and the test misses.
     - high
     - An axis whose reciprocal is zero takes the whole line.
     - Directed vector in the ``special`` set and the ``special`` bench run.
       Containment self-test of the model.
     - passes: the ``special`` run and ``make model-selftest``
   * - 3
     - A zero direction component makes the slab always pass. With d' = (+0,
       +0, 1), o' = (200, 0.5, -1) and a child from 0 to 8 on each axis,
       0 times infinity minus infinity gives NaN, which reads as the whole
       line, so the child is reported hit 192 units away from the ray.
     - high
     - An axis with an infinite reciprocal compares the origin with the
       planes. The slab is the whole line if low <= o <= high and empty
       otherwise.
     - Directed vectors inside, outside and on a plane, with both signs of
       zero, in the ``special`` set and the ``special`` bench run.
     - passes: the ``special`` run
   * - 4
     - An invalidate in mid-traffic gives stale or torn records. Ray A
       misses on index 7, software writes a new base and invalidates, and ray
       B on instance 7 finds line 7 pending and takes the old record. Rays
       still to read valid line 7 can see beats 0 and 1 of a new fill with
       the old beat 2. With three line states an invalidate can also strand
       parked rays.
     - high
     - A fourth line state, stale. An invalidate turns pending lines and
       valid lines with rays still to read them stale. A stale line takes
       its beats and serves its own rays, and later lookups wait for it and
       then request afresh.
     - Protocol model of miss, fill, invalidate and replay (``make model``).
       The ``invalidate`` bench run, with base writes and invalidates over
       pending and locked lines.
     - passes: ``make model`` (both models) and the ``invalidate`` run
   * - 5
     - Beats from before a core reset fill a new request. Ray A on index 5 is
       requested, a core reset clears the line states, ray B on another
       instance at index 5 requests id 5, and A's beats complete B's line
       with the wrong record.
     - high
     - The L1 port belongs to the core reset domain, so a core reset also
       cancels the unit's outstanding requests at the L1 (integration notes,
       L1 port). The unit drops beats for lines that are not pending. A
       generation bit was not taken, because it needs state that survives a
       core reset, and the four-state reset check forbids that. An L1 that
       breaks the rule is not detected by the unit.
     - The ``core_reset`` bench run, with an L1 model that drops its queue at
       the reset. The ``stale_beat`` bench run: beats for lines that are not
       pending, beats already received and beat number 3 are taken and
       dropped.
     - passes: the ``core_reset`` and ``stale_beat`` runs
   * - 6
     - A registered handshake port takes a transfer on the edge at which its
       logic resets. ``rst_n`` falls 100 ps after an edge while
       ``ray_valid`` is high, ``ray_ready`` is still high at the next edge,
       and the ray is taken as the input register is cleared. The same holds
       for ``l1_rsp_ready``, ``res_valid`` and ``apb_pready``.
     - high
     - Three-stage reset synchronizers cleared by the pin. The handshake
       outputs are gated by the second stage as well as the third, so no
       transfer completes from the first edge with the pin low until the
       domain has left reset.
     - The ``core_reset`` and ``apb_reset`` bench runs, each reset alone in
       mid-traffic, with assertions that no handshake completes while its
       domain is in reset and an access in the first cycle after each reset.
     - passes: the ``core_reset`` and ``apb_reset`` runs
   * - 7
     - A core reset alone clears the record base and reopens the ray port at
       once. For about 20 cycles rays are fetched from base 0, and the wrong
       lines stay valid after the base is restored.
     - medium
     - BASE_VALID, cleared by a core reset. ``ray_ready`` stays low until
       RECORD_BASE has been written.
     - The ``core_reset`` bench run: rays offered after the reset are held
       until the base write and then served from the right records.
     - passes: the ``core_reset`` run
   * - 8
     - Stages that end on a bare SRAM output are shorter than half the
       period. The SRAM read data at SS with a 10% derate arrives 240 ps
       after the clock, so the reorder read to the output register takes
       about 270 to 300 ps and the record read to operand capture about
       270 ps, both under 471.5 ps.
     - high
     - No stage ends on a bare SRAM output. The capture stage also unpacks
       the operands and selects the first row's. The box test loads the
       output register directly when its slot is at the head, so the reorder
       read shares a stage that also holds logic.
     - Stage-delay report on the placed and routed design, each stage
       between 471.5 and 943 ps at SS. Paths through the SRAMs rest on the
       kit's typical-only SRAM model and are estimates.
     - passes: ``make checks`` on the routed design, 29 stages from 731.7 to 909.1 ps
   * - 9
     - Balancing all scan chains to within one flop ties the ``clk`` chains
       to the ``pclk`` domain of about 85 flops, which needs about 100
       chains and 200 scan ports.
     - medium
     - Sixteen ``clk`` chains balanced among themselves and one ``pclk``
       chain, on ``scan_in[16:0]`` and ``scan_out[16:0]``.
     - Scan shift simulation through each chain. The CI floorplan and scan
       check of chain count and lengths.
     - passes: ``make check-floorplan`` and the scan shift simulation of ``make checks`` (17 chains)
   * - 10
     - The record SRAM row and the bus band do not fit as sketched. Three
       record SRAMs with their channels need 133.75 um and cannot sit west of
       centre in a 199 um core, and the band's free strip at the north edge
       is only 22 um.
     - medium
     - Two record SRAMs west of the band and one east of it. The band is
       about 25 um wide, clear of macros and pin channels at both edges, with
       pins alternating on M5 and M7. Macros touch the core edge or keep
       14 um from it.
     - Floorplan run and its picture. The CI floorplan check of pin sides,
       keep-outs and macro orientation.
     - passes: run ``placed_timing`` and ``make check-floorplan``
   * - 11
     - The latency budget was optimistic. The plan's sum was 28 cycles, not
       27, and with the depths expected at SS (dot product 6, reciprocal 8,
       offset 3, plane unit 4) it is about 34 of the 38 allowed.
     - medium
     - The budget is restated at 34 cycles. The dot product and the
       reciprocal are designed first and their depths fixed before the rest,
       and the retirement bypass saves a cycle. Synthesis at SS then set the
       depths at 7 (dot product), 9 (reciprocal), 3 (offset) and 5 (plane
       unit), for a hit latency of 35 cycles.
     - The ``hit_latency`` bench run (at most 38 cycles). Placed timing at SS
       within 5% of the period before the pipeline depths are frozen.
     - passes: 35 cycles in ``hit_latency``, placed WNS +41.5 ps (run ``placed_timing``)

The review also worked through these cases without finding a fault: macro
area (7,956 um2) and core size, port budgets after uncertainty and setup,
the bus's two stages across the die, pins per edge, single-port SRAM access
counts at one and two dot-product units, the slot and pointer scheme,
retirement under back-pressure, out-of-order beats, starvation bounded by the
64 slots, t_min above t_max, invalid children, an APB reset alone in
mid-handshake, and the IR drop near the SRAMs.

Second review
-------------

A second reading of the plan against the requirements worked three more
cases through it, on paper. Each case held for the plan as written. The
cases were then run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 3 33 6 26 24 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 12
     - A base write has no rule for rays already accepted. Index 5 is pending
       for instance 5, and a ray for instance 69 waits for that line's lock.
       Software writes a new base and invalidates. The waiting ray's line is
       requested only after the lock clears, at the new base, so the ray is
       transformed with record 69 of a table it was not accepted under.
       Keeping the acceptance base instead would install an old record as a
       valid line after the invalidate.
     - high
     - A base write is a barrier. It holds off intake until every accepted
       ray has read its record, then changes the base, sets the valid flag
       and invalidates every line in one core cycle, and only then
       acknowledges.
     - The ``base_barrier`` bench run, with the review's case and random
       traffic across base writes. The protocol models' check that each ray
       reads the table in force at its acceptance, and a variant with the
       old rule that fails it.
     - passes: the ``base_barrier`` run (which fails on the RTL before the
       barrier) and ``make model``
   * - 13
     - A short core reset during an APB write. The request is up at the core
       when a reset of about nine core cycles ends, before the APB side's
       two-stage copy of the reset has risen. The core could perform the
       write and set the valid flag while the APB side ends the access with
       PSLVERR, and rays would then be fetched from a base written before
       the reset.
     - high
     - None needed. The core domain holds its reset notice for 31 ``clk``
       cycles after it leaves reset and answers any request in that time
       with an error and no effect, so no access in progress at a core reset
       takes effect after it, however short the reset.
     - The ``short_reset`` bench run, with the review's timing and a sweep
       of 76 resets from 0.5 to 40 ns at eight phases. It fails on a copy
       of the RTL without the notice.
     - passes: the ``short_reset`` run
   * - 14
     - A negative offset below 2^-126 flushed to zero breaks the directed
       rounding. With d = (2^124, 2^124, 0), o = (0.1875, 0, 1) and a child
       over x 1 to 2 and y 0 to 0.875, the exact entry is 0.8125 and the exit
       0.875 (in units of 2^-124). The x offset is -0.75 x 2^-126, and
       flushed to zero it lifts the entry to just under 1, so the box is
       missed.
     - high
     - Already in the specification (Offset): an offset below 2^-126 flushes
       in its rounding direction, so this one becomes -2^-126 and the entry
       is 0.75 less one ulp.
     - Directed vector in the ``special`` set, the ``special`` bench run,
       and the model self-test's offset flush corners, which the mutant that
       flushes toward zero fails.
     - passes: the ``special`` run and ``make model-selftest``

Review of change 1
------------------

Change 1 (release 1.1) adds CACHE_DISABLE and is made as a functional ECO on
the routed release 1.0 database. Its plan was reviewed independently before
its design work, against the requirements, the release 1.0 specification,
register map, protocol check and RTL. Each finding was shown with a failing
case, and the plan was fixed as below. The rows continue the numbering of
this document.

.. list-table::
   :header-rows: 1
   :widths: 3 33 6 26 24 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 15
     - Synthesizing the patched RTL and carrying the changed registers'
       fan-in cones into the layout rebuilds nearly all of the lookup stage:
       the 64 line states, the 64 slot states, the hit and miss events and
       the bypass, thousands of placed release 1.0 cells. Either all of them
       become exceptions to the frozen placement, so that the placement
       check says nothing of the cache, or the stage in which run
       ``clock_figures`` found the design's worst setup path
       (``u_cache.retry_line`` to a line state) is rebuilt from unsized
       gates.
     - high
     - The ECO edits the routed release 1.0 netlist by script with the
       smallest change that gives the function: the CONTROL flop, the APB
       decode and read terms, and disable terms on the line-state side of
       the lookup, clear of the tag compare. Release 1.0 cells stay where
       they are, timing repair touches new cells only, and the sign-off
       command's equivalence checks prove the result against the patched
       RTL.
     - The placement and clock_tree items of the change's [frozen] table,
       with only the listed exceptions. Equivalence of the ECO netlist with
       the patched RTL. The lookup stage in the stage-delay report of the
       ECO layout.
     - passes: frozen 7 of 7, equivalence, lookup stage 935.6 ps of 943
       (run ``release_1_1``)
   * - 16
     - Release 1.0 has no spare cells, so the ECO places new cells and fills
       again, and release 1.1 changes the base layers, which the plan had
       said it would not.
     - high
     - The plan states that release 1.1 is a full mask set, and that the ECO
       keeps the signed-off placement, clock tree and routing.
     - The change's [frozen] table and the ECO run record (``eco1``) state
       which layers changed.
     - done: the run record ``eco1`` gives the base layers and 37 nets on
       M1 to M7 as changed, and frozen passes (run ``release_1_1``)
   * - 17
     - Keeping the row "pending, tag T: attach" while the bit is set lets a
       ray read beats requested before its lookup. With the bit set, ray A
       takes line 5 and beats 0 and 1 of its fill arrive. Ray B on instance 5
       then attaches to the pending line and reads two beats that were
       written before it was looked up.
     - medium
     - With the bit set, a pending line of the ray's own instance also makes
       the slot wait for the lock. The retry replaces the complete line and
       requests it again.
     - The message model with the bit free to change between any two steps,
       and its invariant that every ray reads only the request its lookup
       allows, which the variants ``messages_disabled_attach`` and
       ``pipeline_disabled_attach`` fail. Bench run invalidate, case "two
       rays on one instance": with the bit set, ray B on ray A's instance
       is offered after beats 0 and 1 of A's line are written, and must
       make its own request and read the table rewritten before it.
     - model passes (``make model``), bench passes (patched bench)
   * - 18
     - The pipeline model of release 1.0 takes 242 s at 4.1 million states
       (Protocol check, Results). A bit that can change in any cycle doubles
       its clock rules and, held as state, its states, which takes the run
       past five minutes and past the 600 s limit of ``make model``.
     - medium
     - The bit is in the message model in full, and in the pipeline model in
       a separate run at one cache line and two instances, where the
       changed rows collide. The Protocol check says what that run leaves
       out.
     - ``make model``, each run under five minutes.
     - passes: ``make model``, longest run 262 s (``pipeline``), cache
       disable run 6 s

The review of change 1 also worked through these cases without finding a
fault: the changed rows for a valid line against an invalidate, a last beat,
the issue of a last reader and a retry in the same cycle, the replacement of
complete lines only, so that each take or replace requests once, stale
lines, bounded waits with no deadlock of the stash, the base write barrier,
the counters, the core reset clearing the bit and an APB reset alone keeping
it, the crossing of the new flop under the bound for its clock, and the new
flop as a listed clock-tree exception on a ``clk`` chain.

Review of the 1.15 GHz grade
----------------------------

The grade (release 1.2) closes the release 1.1 function at 869 ps in the 1.1
footprint. Its plan and its draft limits were reviewed independently before
design work, against the requirements and the release 1.1 documents and
views. Each finding was shown with a failing case, and the plan and the
limits were fixed as below. The grade's three findings take rows 19 to 21.

.. list-table::
   :header-rows: 1
   :widths: 3 33 6 26 24 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 19
     - Port budgets written as a share of the period relax the port delays
       of the requirements. The draft limits gave the L1 port 49.9% of
       869 ps (434 ps) in place of 470 ps, so sign-off would accept a block
       path of 405 ps. With the L1 side using its full 470 ps, the two total
       875 ps against the 839 ps that the period leaves after uncertainty.
       The bus fails the same way by 40 ps and the ray port by 30 ps. The
       1.1 port paths read from the 1.1 views take at most 376, 320 and
       205 ps, so the fixed delays fit at 869 ps.
     - high
     - The grade's limits give every port delay in ns as the requirements
       do: 380 ps for the ray and result ports, 470 ps for the L1 port,
       520 ps at each end of the bus, 2.5 ns for APB and 2.5 ns for every
       port in shift mode.
     - The grade's sign-off ``sdc`` and ``slack`` checks with the locked
       port delays. The port paths of each interface in the run record
       ``g1150``.
     - passes: ``sdc`` 21 of 21 and ``slack`` 42 of 42 (runs ``g1150``
       and ``release_1_2``); the least port slack is +20.5 ps on the L1
       outputs
   * - 20
     - The chip's IR-drop budget no longer adds up. The integration notes
       split 3% per rail at 64.7 mW, the block taking 1.22% on VDD and
       1.88% on VSS and the top 1.78% and 1.12%. At 869 ps the power rises
       by about 8.5%, the block's drop to about 1.32% and 2.04%, and the
       drop of a top grid closed to its 1.1 share to about 1.93% and
       1.22%. Each rail then sums to about 3.25%, while the block alone
       passes its own 3%.
     - medium
     - The grade's grid keeps each rail at or under its 1.1 drop where the
       outline and the M8 and M9 straps allow. The grade's integration
       notes give its power, each rail's drop and the share left to the
       top.
     - The grade's sign-off ``ir`` and ``power`` checks, each rail compared
       with release 1.1 in the run record ``g1150``. The grade's column in
       the integration notes.
     - open: ``ir`` and ``power`` pass at 1.28% VDD, 2.04% VSS and
       69.7 mW, above the 1.1 drops. The straps on M8 and M9 carry under
       0.3% of either rail's worst drop, so they cannot give the 1.1 shares
       back (run ``g1150``). The integration notes give the top's smaller
       share, and the item stands in ``tb/pending``.
   * - 21
     - The draft's catch-all port entry for functional mode, as a share of
       the period, also scales the ``pclk`` scan chain. ``scan_in[16]`` and
       ``scan_out[16]`` would be bound to 40.3% of 5 ns (2,015 ps) in place
       of 380 ps.
     - low
     - Every port entry is given in ns, as in the block's limits.
     - The grade's sign-off ``sdc`` check.
     - passes: ``sdc`` 21 of 21 with ``scan_in[16]`` and ``scan_out[16]``
       at 380 ps against ``pclk`` (runs ``g1150`` and ``release_1_2``)

The review also worked through these cases without finding a fault: the
rate goal (191.8 against 191.6 M rays/s) and the names of its figures, the
stage count and the stage rule of 434.5 to 869 ps, the speed of SLVT cells
at SS, the port skew limit with the clock tree's cells kept LVT, the core
reset notice of 31 cycles (26.9 ns) against the APB side's view of it, the
held and answer words across the crossing, the timing of a CONTROL write,
the APB and shift budgets, hold at FF after cells are swapped, and the SLVT
cap (about 18,000 cells free). The fill, request and retry group (893.2 ps)
and the APB counters (877.9 ps) are also over 869 ps in release 1.1, and
the timing of every failing endpoint at 869 ps covers them.

The recheck of the crossing and reset rules at 869 ps (Solleret-ITU
specification, 1.15 GHz grade) settled a hazard raised at release 1.1 and
found one more fault. Neither depends on the period, and no review had
shown either. A launch that meets an APB reset can repeat the previous
access when the master clears its select asynchronously, and a core reset
can tear the answer of a read that is completing. Both are described in the
specification (Crossings at a reset). The first stays open. Change 2 mends
the second in every product (specification, Change 2 ECO), and the
short_reset run of its bench tests it (run ``eco2``).
