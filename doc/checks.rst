Design checks
=============

Solleret-ITU is signed off by the sign-off command, which judges timing,
layout, logic and function. The scripts described here cover the targets of
the specification that the command does not measure. Each reads the files
named by make variables, prints a report and exits with status 1 when
its target is missed or when it cannot run. A missing or unreadable file, a
cell that the kit does not define, a register that no grouping rule places
or a simulation that ends early is a failure, never a pass.

``make checks`` runs every check, and ``make check-fails`` runs each one on a
deliberately bad input, on which it must fail on the fault that was planted.
The reports are kept in ``build/checks``. The two simulations have their make
targets in ``tools/``.

Inputs
------

The checks read files that the flow has written and build nothing
themselves.

==============  ======================================  ================================
variable        default                                 read by
==============  ======================================  ================================
CHECK_DEF       ``build/flow/8_detail.def``             utilization, stage delays
CHECK_NETLIST   ``build/flow/8_detail.v``               threshold mix, fan-out
CHECK_SPEF      none, wires estimated from placement    stage delays
SCAN_NETLIST    ``build/flow/7_scan_stitch.v``          scan shift
SCAN_CHAINS     ``build/flow/reports/scan_chains.txt``  scan shift
CHECK_PERIOD    943                                     stage delays
==============  ======================================  ================================

For the routed design, CHECK_DEF, CHECK_NETLIST and SCAN_NETLIST name its
DEF and netlist, and CHECK_SPEF its parasitics at SS. The stage delays are
then timed with propagated clocks. CHECK_PERIOD is the core period in ps:
the constraints are read with it as CORE_PERIOD_PS, and the stages are
judged against it. ``make g1150-checks`` runs every check on the 1.15 GHz
grade's layout with 869.

Checks
------

===================  ==========================  ======================================  ===================================
target               measures                    limit                                   bad input that fails it
===================  ==========================  ======================================  ===================================
check-utilization    cells, taps and macros      report against the 54% starting         a DEF with one cell that the kit
                     over the core area, from    utilization, fails only when it         does not define
                     the DEF and the kit's LEF   cannot measure
check-threshold-mix  share of SLVT cells among   25% at most                             a netlist with every AND, OR, AO
                     the logic cells                                                     and OA cell made SLVT (45.4%)
check-stage-delays   worst register-to-register  between 471.5 ps and 943 ps             a DEF with the dot product's fourth
                     path into each stage of     for every stage (434.5 to 869 ps for    stage moved to the die's corner
                     the hit pipeline            the grade)
check-fanout         sinks on the output net of  24 at most                              a netlist with 30 more loads on
                     every register                                                      one flop
check-scan-shift     a pattern shifted through   every bit arrives, inverted once per    a netlist whose first scan input
                     all 17 chains of a netlist  flop of its chain                       is tied low, which cuts chain 9
check-reset-x        control outputs and the     never unknown from the assertion of     the RTL without the reset of the
                     fields that they qualify    their reset                             output register's valid bit
===================  ==========================  ======================================  ===================================

Skew at port registers has no script. The sign-off command's clocks check
holds the clock arrival at the registers of port paths to the mean arrival
at every corner and reports it as ``port_skew_ns``, and ``make
check-port-skew`` only says so.

Utilization and threshold mix
-----------------------------

The core is the bounding box of the placement rows. Fill and decap cells are
left out of the utilization, as they only fill the rows after placement.
Taps, fill and decap are left out of the threshold mix, which counts logic
cells by the threshold suffix of their names. The threshold mix reads either
a netlist or a DEF.

Stage delays
------------

The timer is OpenROAD's, on the DEF with the functional constraints at SS.
The delay of a stage is the period (943 ps, or 869 ps for the grade) less
the worst setup slack of the paths that start at a ``clk`` register or
memory and end at a data input of the stage's registers, a memory input or
a clock gate's enable. It therefore includes the
setup time, the uncertainty and the derates. Paths from ports and from
``pclk`` registers are not counted. A stage passes when its delay lies
between half the period and the period.

A register belongs to the stage whose clock edge loads it as the ray moves
through the hit pipeline. The rules match the register names of the RTL,
and the report gives each group's size and worst path.

=================  ============================================================
stage              registers
=================  ============================================================
lookup             cache slot and line tables, request flags, retry
                   eligibility, hit and miss events, intake tail, issue choice
issue read         stash and record memories, ``start``, ``start_slot``
dot product 1-7    ``stage1_*`` to ``stage6_*`` and ``result`` of each
                   ``u_dot``
reciprocal 1-9     ``stage_*[1]`` to ``stage_*[8]`` and ``result``
offset 1-3         ``stage1_*``, ``stage2_*``, ``offset_down``, ``offset_up``
plane 1-5          ``stage1_*`` to ``stage4_*`` and ``distance``, ``exit``,
                   ``outside`` of each ``u_plane``
box test 1-2       running limits and child mask, then hit mask, order and
                   payload
output register    ``u_reorder`` and the reorder memories
=================  ============================================================

Each stage's clock gates belong to it. The groups below are no stage of the
hit pipeline. Their worst paths are printed but not judged.

==========================  =====================================================
group                       reason
==========================  =====================================================
valid and start bits        one-bit chains that carry the start pulse and the
                            valid bits from stage to stage, with at most a gate
                            between bits
operand hold                hold a ray's operands for its later transform rows,
                            and each axis's offsets for its later plane cycles
store                       keep each ray's limits, tag, slot, planes and
                            object-space rows until the box test reads them
store pointers and selects  one-hot pointers and read selects of the store
input register              loaded from the ray port at the accepting edge,
                            whose path is held to the port budget
fill, request and retry     serve misses and locked lines, which a hit does not
                            pass
APB registers               register interface and its crossings
bus pass-through            the two flop stages of the L1 return bus
reset synchronizers         cleared asynchronously by the reset pins
==========================  =====================================================

Fan-out
-------

Every flop's output net is counted, control registers included. The scan
input of the next flop and the buffer of a chain's scan output are left out,
because they are loaded only in shift mode. An output that drives a clock
pin would be left out as a clock net, and the placed design has none. The
report also gives the sinks reached through buffer and inverter trees, which
is not judged.

Scan shift
----------

Both clocks run at 10 ns with ``scan_en`` high, and a different pseudo-random
pattern of 256 bits enters each chain. The chain lengths come from the scan
stitch report. A bit set before rising edge ``c`` must appear at
``scan_out`` after edge ``c + length - 1``, inverted when the length is odd,
because the kit's scan flops have only an inverting output. Every bit is
compared, and an unknown bit fails. The cell models are written from the
kit's Liberty files by ``scripts/cell_models.py`` into ``build/checks``,
since the kit's own Verilog covers only the RVT cells.

Reset in four states
--------------------

The RTL starts from the unknown state in the four-state simulator. Both
resets are asserted and released, the record base is written, one ray misses,
its line is fetched and its result is taken, and the status register is
read. From the assertion of ``rst_n``, ``ray_ready``, ``res_valid``,
``l1_req_valid`` and ``l1_rsp_ready`` are sampled every 50 ps, and so are the
result fields while ``res_valid`` is high and the request fields while
``l1_req_valid`` is high. ``apb_pready`` is sampled from the assertion of
``presetn`` and ``apb_pslverr`` from the first ``pclk`` edge after it, as the
Solleret-ITU interface (Reset) specifies, and ``apb_prdata`` in the
completing cycle of the read. The run fails on any unknown sample and when no
request or result is seen.

Layout hashes
-------------

``make layout-hashes`` prints the SHA-256 of the six levels' final DEF,
netlist and GDS in a build (``scripts/layout_hash.py``), so that two builds
can be seen to have made the same layouts. It judges nothing; it fails on a
missing file and on a GDS stream that does not parse to its end. A GDS
stream carries the time it was written in its BGNLIB and BGNSTR records,
and those date fields are read as zero; every other byte is hashed as it
stands. On the grade's GDS of the 1.2 release build, a copy whose library
date was a year later hashed the same, a copy with one coordinate of the
first shape moved by one unit hashed differently, and a copy cut in half
failed with exit status 1.

Change 2
--------

``make eco2-checks``, ``make eco1-eco2-checks`` and ``make
g1150-eco2-checks`` run every check above on the layouts of change 2, with
the period of the release each changes. Three more checks belong to the
change itself:

- ``make eco2-equivalence`` (and ``eco1-eco2-``, ``g1150-eco2-``) proves the
  edited netlist equal to the synthesis of its patched RTL, register by
  register with scan held off. ``make eco2-equivalence-fails`` (and the
  same for the other two) runs the same proof on the start netlist, which
  must fail, and fail at the acknowledge.
- ``make eco2-answer-watch`` runs every bench run on both patched copies
  with ``tests/answer_watch.sv`` bound into the register block. At every
  ``pclk`` edge at which the APB side takes the answer words, they must not
  have changed within one core period.
- ``make eco2-bench-fails`` takes the RTL change back from both copies and
  runs short_reset on the bench alone and with the watch. It passes only if
  the bench fails on its PSLVERR timing rule and the watch reports a
  violation.

What the checks leave open
--------------------------

A stage's delay is that of its worst path, which can be a control path. The
issue read is set by the fill write to the record memories and the output
register by its load pointer, so a short data path in such a stage passes
unseen. The grouping rules follow the RTL's register names, and a register
that the rules do not place fails the check, so a renamed register shows up
rather than drops out. The scan shift has no delays and shows connectivity
and polarity only. The reset run asserts both resets once and leaves each
reset alone, and resets in mid-traffic, to the testbench.

Results
-------

On the routed design of release 1.0 (run ``release_1_0``), as ``make
signoff`` ran them on the final DEF and netlist with the ECO stage's SS
parasitics, and on the RTL for the reset check:

==============  ===================================================  =======
check           figure                                               verdict
==============  ===================================================  =======
utilization     59.6% (54% at the start)                             report
threshold mix   3.2% SLVT of 82,767 logic cells                      pass
stage delays    29 stages from 661.8 ps (issue read) to 920.4 ps     pass
                (reciprocal 2), propagated clocks, extracted wires
fan-out         23 sinks at most                                     pass
scan shift      17 chains of 73 to 833 flops, 256 bits each          pass
reset X         no unknown sample in 3,577, result at 135.5 ns       pass
==============  ===================================================  =======
