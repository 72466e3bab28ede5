Grade estimate: the routed 1.1 database at 869 ps
=================================================

Release 1.1 was timed at the grade's core period before any change, to
choose between a swap-and-size stage on the routed 1.1 database and a new
implementation of the 1.1 RTL from synthesis. The routed 1.1 layout (its
final DEF and slow-corner SPEF) was read with the 1.1 constraints at
``CORE_PERIOD_PS=869``, once by the stage-delay report
(``scripts/stage_delays.py --period 869 --endpoints``) and once by the
grade's swap stage before its first swap (``grade/layout/swap.tcl``, the
``start`` lines of its report).

Stages and groups
-----------------

The delay of a stage is 869 ps less the worst setup slack of a clk to clk
path into it, which is the same figure as at 943 ps. WNS, TNS and the
failing endpoints count every clk to clk register endpoint of the group, in
ps at SS. The fill, request and retry group reads 893.2 ps and the APB
counters 877.9 ps, so both miss too, though neither is a hit-pipeline stage.

==========================  ==========  =========  =======  =========  =======
group                            delay  endpoints      WNS        TNS  failing
==========================  ==========  =========  =======  =========  =======
valid and start bits        not judged         52   +299.5        0.0        0
operand hold                not judged        964   +363.5        0.0        0
store                       not judged       2293   +308.7        0.0        0
store pointers and selects  not judged         53   +170.7        0.0        0
input register              not judged        289   +203.7        0.0        0
fill, request and retry     not judged         70    -24.2     -354.3       31
APB registers               not judged        146     -8.9      -11.5        2
bus pass-through            not judged        288   +515.4        0.0        0
reset synchronizers         not judged          2   +692.1        0.0        0
lookup                           935.6       2843    -66.6    -6382.9      179
issue read                       661.9       1100   +207.1        0.0        0
dot product 1                    824.1        213    +44.9        0.0        0
dot product 2                    915.7        310    -46.7    -2154.5      112
dot product 3                    881.5        264    -12.5      -37.3        7
dot product 4                    805.0        615    +64.0        0.0        0
dot product 5                    869.4        337     -0.4       -0.4        1
dot product 6                    899.3        347    -30.3     -155.3        8
dot product 7                    886.1         33    -17.1     -171.2       28
reciprocal 1                     684.9         93   +184.1        0.0        0
reciprocal 2                     920.4         99    -51.4    -1052.7       43
reciprocal 3                     901.9        105    -32.9     -309.7       23
reciprocal 4                     868.4        111     +0.6        0.0        0
reciprocal 5                     911.8        117    -42.8     -427.6       36
reciprocal 6                     877.7        123     -8.7      -18.4        7
reciprocal 7                     889.3        129    -20.3      -41.8        9
reciprocal 8                     879.7        135    -10.7      -18.8        2
reciprocal 9                     877.5         33     -8.5      -16.3        4
offset 1                         901.8        175    -32.8     -901.6       50
offset 2                         856.2        103    +12.8        0.0        0
offset 3                         766.4        129   +102.6        0.0        0
plane 1                          902.8        328    -33.8     -436.9       29
plane 2                          905.7        336    -36.7     -384.4       21
plane 3                          895.0        224    -26.0     -563.9       79
plane 4                          889.1        184    -20.1      -20.1        1
plane 5                          873.4        140     -4.4       -4.4        1
box test 1                       890.8        266    -21.8     -837.3       70
box test 2                       887.0        287    -18.0      -67.0        6
output register                  778.2        720    +90.8        0.0        0
==========================  ==========  =========  =======  =========  =======

21 of the 29 stages and two other groups miss, 749 register endpoints in
all, with -14.4 ns of TNS. The lookup needs 66.6 ps, the reciprocal's second
stage 51.4 ps and the dot product's second stage 46.7 ps. The port paths of
each interface at 869 ps are given in the grade's run record.

Cells on the failing paths
--------------------------

The layout tool's timer, on the same database and wires, counted every
endpoint below 0 ps, port paths included, and the cells on the worst path
into each:

.. code-block:: text

   start: 82725 cells, 2661 SLVT (3.2%), worst setup -67.4 ps, tns -15332.2 ps
   start: 787 ends below 0 ps, 4790 cells on their worst paths, 3840 of them LVT outside the clock tree; swapped alone they would make 7.9% SLVT

The other 950 cells on those paths are flops and gates that are SLVT
already, clock-tree cells and clock gates, and the port buffers, which every
1.1 stage holds. A swap of the 3,840 cells alone takes the SLVT share from
3.2% to 7.9%, against the cap of 25%, and an SLVT cell is about 15% faster
than its LVT twin at SS (INVx2, middle of its rise table: 37.4 against
44.0 ps). A swapped cell stands where it stood, because the
ASAP7 LVT and SLVT cells of a size have the same outline and pins and
differ only in their threshold implant layers.

Choice
------

The grade is built as a scripted swap-and-size stage on the routed 1.1
database (method a), for these reasons:

- The largest miss is 66.6 ps on a 935.6 ps path, 7% of it, and the cells
  of that path and of every other failing path are LVT. A 15% faster cell
  covers the miss without sizing, and a swap moves no cell and no wire, so
  placement, clock tree and routing stay those of the signed-off 1.1
  layout.
- The clock tree is kept as built, with its cells at their threshold, so
  the port skew (41.2 of 43.45 ps) stays where 1.1 left it. A new
  implementation would build a new tree and have to close skew again.
- The footprint, pins and macro places are kept by construction, and the
  grid is the 1.1 grid, which met 3% at 1.1's current.
- Hold at FF is repaired afterwards on the nets into the few ends that the
  faster cells bring below the margin, with only those nets routed again.

A new implementation from synthesis (method b) would absorb the series
terms that change 1 put on the lookup path, but it would rebuild 82,000
placed cells and the tree and reopen every closure item of 1.0 for a miss
that threshold alone covers. No RTL change is needed, since no report shows
a stage out of reach with cells.
