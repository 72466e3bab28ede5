Solleret-ITU interface
======================

The unit takes rays on its west edge and returns one result for each ray on
its east edge, in the order in which the rays were accepted. Instance
records are fetched from the L1 on the south edge. Software sets the record
base, invalidates the instance cache, reads the hit and miss counters and,
from release 1.1, can take the cache out of use, all over APB on the north
edge. The SM's L1 return bus passes through the unit from south to north.
Every port is registered inside the block, except that ``rst_n`` forces
``ray_ready``, ``res_valid``, ``l1_req_valid`` and ``l1_rsp_ready`` low, and
``presetn`` forces ``apb_pready`` low, through logic and without a clock edge
(see Reset).

Ports
-----

=====================  ====  =====  =====  ==========================================
port                   dir   width  edge   function
=====================  ====  =====  =====  ==========================================
clk                    in    1      north  core clock, 943 ps (869 ps in release 1.2)
rst_n                  in    1      north  core reset, active low, asynchronous assert
pclk                   in    1      north  APB clock, 5 ns, asynchronous to clk
presetn                in    1      north  APB reset, active low, asynchronous assert
ray_valid              in    1      west   ray offered
ray_ready              out   1      west   ray accepted when both high
ray_origin             in    96     west   world-space origin (x, y, z)
ray_direction          in    96     west   world-space direction
ray_tmin               in    32     west   interval start
ray_tmax               in    32     west   interval end
ray_tag                in    12     west   returned with the result
ray_instance           in    16     west   instance index
res_valid              out   1      east   result offered
res_ready              in    1      east   result taken when both high
res_origin             out   96     east   object-space origin
res_inv_direction      out   96     east   reciprocals of the object-space direction
res_tmin               out   32     east   t_min of the ray, unchanged
res_tmax               out   32     east   t_max of the ray, unchanged
res_hit                out   4      east   bit c set when child c is hit
res_order              out   8      east   child indices, nearest first, 2 bits each
res_tag                out   12     east   tag of the ray
l1_req_valid           out   1      south  line request offered
l1_req_ready           in    1      south  request taken when both high
l1_req_addr            out   40     south  byte address of the record
l1_req_id              out   6      south  cache index of the line
l1_rsp_valid           in    1      south  response beat offered
l1_rsp_ready           out   1      south  beat taken when both high
l1_rsp_id              in    6      south  line of the beat
l1_rsp_beat            in    2      south  third of the record: 0, 1 or 2
l1_rsp_data            in    256    south  beat data
bus_in                 in    288    south  L1 return bus, from the south
bus_out                out   288    north  the same bus, two clk cycles later
apb_psel               in    1      north  APB select
apb_penable            in    1      north  APB enable
apb_pwrite             in    1      north  APB write
apb_paddr              in    12     north  APB byte address
apb_pwdata             in    32     north  APB write data
apb_prdata             out   32     north  APB read data
apb_pready             out   1      north  APB ready
apb_pslverr            out   1      north  APB error
scan_en                in    1      north  scan shift enable
scan_in                in    17     north  scan chain inputs
scan_out               out   17     north  scan chain outputs
=====================  ====  =====  =====  ==========================================

The registers are given in the Solleret-ITU register map. The arithmetic that
produces each result field is given in the specification (Arithmetic, Box
test and order) and is bit-exact against the reference model.

Handshakes
----------

The ray, result, L1 request and L1 response ports use valid and ready. A
transfer completes at a rising edge of ``clk`` at which valid and ready are
both high. A valid, once high, stays high with its data stable until the
transfer completes. The unit keeps this rule on ``res_valid`` and
``l1_req_valid`` except at a core reset (see Reset), and the environment must
keep it on ``ray_valid`` and ``l1_rsp_valid``. Ready may rise and fall in any
cycle, and the unit's ready outputs never wait for valid. The data of a port
has no meaning while its valid is low.

Ray port
--------

An accepted ray enters the input registers, which hold two rays. At its
cache lookup it takes the next slot in acceptance order, and it keeps the
slot until its result has been taken. Slot numbers are not visible at the
ports. The unit holds at most 66 rays, 64 in slots and two in the input
registers, counted from the accepting edge of each ray to the edge at which
its result is taken. With ``res_ready`` held low it therefore accepts exactly
66 rays and then holds ``ray_ready`` low until a result is taken.

``ray_ready`` is low in these cases:

- while the core domain is in reset (see Reset);
- after a core reset, until RECORD_BASE has been written;
- while a write of RECORD_BASE waits for the rays already accepted to read
  their records (see the register map);
- while both input registers are full. This lasts while all 64 slots are
  taken, and for one or two cycles when a second ray arrives while the first
  waits for the lookup port, the stash or both (see Requests that meet).

Every field value is accepted. The tag is not interpreted and may repeat.
Special floating-point values follow the specification's arithmetic.

Result port
-----------

Every accepted ray gives exactly one result. Results leave in acceptance
order, whether the rays hit or missed the cache and in whatever order the L1
returns its beats. ``res_tmin`` and ``res_tmax`` are bit-identical to the
ray's ``ray_tmin`` and ``ray_tmax``, subnormals and NaN payloads included, and
``res_tag`` is its ``ray_tag``. Field ``k`` of ``res_order`` (bits
``2k+1:2k``) is the index of the child in place ``k``.

``res_ready`` may be held low for any time. The unit then fills its slots and
lowers ``ray_ready``, and nothing is lost. ``res_valid`` may be low between
two results even when both are finished, because a retirement read waits a
cycle when the box test writes the reorder SRAMs in the same cycle.

L1 request port
---------------

A request is made for a line when a ray takes or replaces it at its lookup.
A ray that finds its own instance's line pending attaches to it and makes no
request. While CACHE_DISABLE is 1 (release 1.1) no ray attaches to a line or
hits it, and each ray makes its own request (see Cache disable).

============  ===============================================================
field         value
============  ===============================================================
l1_req_addr   ``{RECORD_BASE, 8'h00} + 96 * ray_instance``, modulo 2^40, with
              RECORD_BASE as it stood when the ray was accepted (see the
              register map, Record base). The address is a multiple of 32.
l1_req_id     ``ray_instance[5:0]``, the cache index of the line
============  ===============================================================

When several lines need a request, the lowest index is presented first
whenever the port is free. A presented request stays on the port until it is
taken, even if a line with a lower index needs a request meanwhile. Each
take or replace gives one request.

At most one request per id is outstanding. A request for an id is presented
only after the three beats of the previous request for that id have been
taken, so at most 64 requests are outstanding. No request is made while no
ray is held. ``l1_req_ready`` may be low for any time, and rays wait for
their lines.

L1 response port
----------------

For each request it takes, the L1 returns exactly three beats, one each with
``l1_rsp_beat`` 0, 1 and 2, with ``l1_rsp_id`` equal to the request's id.
Beat ``b`` carries the 32 bytes at ``l1_req_addr + 32 b``, byte ``j`` in
``l1_rsp_data`` bits ``8j+7:8j``. Beats can follow from the cycle after the
request is taken, in any order, and may interleave with beats of other
lines.

A taken beat whose line is pending (or stale and still pending) and whose beat
has not yet been received is written to the line. Every other beat is taken
and dropped without effect. This covers a beat for an invalid or complete
line, a repeated beat and a beat number of 3. When the third beat of a line
has been written, the rays waiting for it become ready for issue.

Outside reset, ``l1_rsp_ready`` is high except for single cycles in which a
taken beat's record write waits for an issue read. It is never low in two
consecutive cycles outside reset and is low at most once in any 6 /
DOT_UNITS cycles. It does not depend on the id or beat number of the beat
offered.

Bus pass-through
----------------

``bus_out`` carries ``bus_in`` two ``clk`` cycles later: the value sampled at
edge ``n`` appears on ``bus_out`` after edge ``n + 1``, bit for bit. The bus
has no qualifier, no reset and no clock gating, and neither reset affects it.
``bus_out`` is unknown for the first two cycles of ``clk``. In shift mode the
bus flops are part of the scan chains, so ``bus_out`` then carries chain
data.

APB port
--------

The APB slave follows the APB protocol with PREADY and PSLVERR (APB3) on
``pclk``. An access starts with a setup cycle (``apb_psel`` high,
``apb_penable`` low) and completes at the first ``pclk`` edge with
``apb_psel``, ``apb_penable`` and ``apb_pready`` all high. Accesses are
performed in order, one at a time.

Every register lives in the core domain, so an access waits with
``apb_pready`` low while its request crosses into the core domain and the
acknowledge crosses back. The number of wait states depends on the phase of
the two clocks and can be larger when the previous access's handshake has not
yet returned to idle, and a write of RECORD_BASE also waits until every ray
already accepted has read its record. It is not fixed, and the master must
accept any number. ``clk`` must run for an access to complete, also while
the core domain is in reset, because the APB side sees a core reset only
after a ``clk`` edge with ``rst_n`` low. Until that edge an access can wait,
at power-up for as long as ``clk`` has not started.

An access takes effect in the core domain in a single core cycle, which
lies after the setup cycle of the access and before its completion.
``apb_prdata`` holds the read value in the completing cycle of a read and is
0 in the completing cycle of a read that ends with an error.
``apb_pslverr`` is meaningful only in the completing cycle. The cases that end
with an error, and the effect of each register, are given in the register
map.

While the APB side sees the core domain in reset, it completes every access
with ``apb_pslverr`` high and no effect, after at most one wait state or at
edge P + 4 of an APB reset (see Reset), whichever is later.

Scan ports
----------

``scan_en`` is low in functional mode, and ``scan_in`` is then ignored.
``scan_out`` follows the last flop of each chain in functional mode and has
no meaning there. Chains 0 to 15 are clocked by ``clk`` and chain 16 by
``pclk``. The integration notes give the scan modes.

Throughput and latency
----------------------

The issue scheduler starts one ray every 6 / DOT_UNITS cycles, and this is
the sustained rate of the unit. With ``ray_valid`` and ``res_ready`` held
high, RECORD_BASE written and all rays hitting the cache, the unit accepts
and returns one ray every 6 cycles on average with one dot-product unit
(176.7 million rays per second at 943 ps, 191.8 million at 869 ps in
release 1.2) and one every 3 cycles with two.
Intake alone can take a ray in most cycles, so a burst of up to 66
rays is accepted faster than it is served. With one unit, misses lower the
sustained rate only when the L1 is slow enough that all 64 slots fill. With
two, rays that each need a fill of their own are served at best one every 4
cycles, whatever the L1's latency, because the three beats and the issue
read of each such ray share the record SRAMs.

The hit latency is counted from the accepting edge, as edge 0, to the first
edge at which ``res_valid`` is high. For a ray that hits the cache and is
accepted while no other ray is held, it is at most 38 cycles and the same for
every such ray. A ray that misses becomes ready for issue in the cycle
after its line's third beat is written. From then on it is served like a
hit, behind any older rays.

Cache disable
-------------

Change 1, from release 1.1. CONTROL.CACHE_DISABLE takes the instance cache
out of use. Release 1.0 has no CONTROL register and answers an access to
offset 0x014 with PSLVERR.

While the bit is 1, a ray whose index holds a valid or pending line of its
own instance is handled as if the line held another instance:

- If the line is complete and no ray attached to it is still to issue, the
  ray replaces it at once and makes a request.
- Otherwise the ray waits until the line is complete and every ray attached
  to it has issued. It is then retried, replaces the line and makes a
  request.

A ray whose index holds an invalid line, a stale line or another instance's
line is handled as with the bit at 0. A ray that is attached to its line by
a lookup made while the bit is 1 has taken or replaced the line itself. Its
record comes from the three beats of its own request, made at that lookup,
and never from beats that were requested before it. When the records in
memory do not change, results and their order are the same as with the bit
at 0. Rays on one instance are then served one after another, each after an
L1 round trip of its own, so the rate follows the L1's latency.

A ray whose lookups all fall while the bit is 1 makes exactly one request,
at the address and id of its own instance. With the bit held at 1 from
before the first ray is accepted until the last result has been taken, the
L1 takes exactly as many requests as rays were accepted. The rule that at
most one request per id is outstanding still holds, so a second request for
an index is presented only after the three beats of the first have been
taken. Every ray whose intake lookup falls while the bit is 1 counts as a
miss, and HIT_COUNT does not change.

A write of CONTROL is performed in one core cycle, after the setup cycle of
its access and before the access completes (see APB port), and does not wait
for rays in flight. Every lookup in a later core cycle sees the new value.
A ray accepted after the access has completed is therefore looked up with
the new value. A ray accepted at or before the ``pclk`` edge that ends the
setup cycle is looked up with the old value when its intake lookup is made
in the cycle after it is accepted, which is the case when no ray is ahead
of it in the input registers, a slot is free and no retry holds the lookup.
Any other ray accepted before completion may be looked up with either value,
and a ray that waits for a locked line is retried with the value in force at
its retry. Rays already attached to a line and fills in progress are not
affected, and a change of the bit never retries a waiting ray early.

A core reset clears the bit, and CONTROL reads 0 afterwards. Software that
keeps the cache out of use across a core reset writes CONTROL again before
RECORD_BASE, since ``ray_ready`` stays low until RECORD_BASE has been
written and no ray is then looked up with the cache in use. A CONTROL write
that ends with PSLVERR while the APB side sees the core domain in reset has
no effect. The first access after that notice has ended completes normally.
An APB reset alone keeps the bit, and rays go on being looked up with it.
The first access after an APB reset completes normally, and a read of
CONTROL then returns the value from before the reset. A CONTROL write in
progress at an APB reset may or may not take effect, and software repeats
it.

Reset
-----

Each domain is reset by its own pin and leaves reset through a three-stage
synchronizer on its own clock. In this section, edge R is the first ``clk``
edge at which ``rst_n`` is high, and edge P the first ``pclk`` edge at which
``presetn`` is high. When the pin rises close to that edge, the synchronizer
can take it one edge later, and the edges named below move by one. The
domain leaves reset at edge R + 2 (P + 2), and no transfer completes before
edge R + 4 (P + 4).

Core reset alone
~~~~~~~~~~~~~~~~

``ray_ready``, ``res_valid``, ``l1_req_valid`` and ``l1_rsp_ready`` are
forced low as soon as ``rst_n`` is low, without waiting for a clock edge, and
they are not unknown from then on. No transfer completes on these ports at
any edge from the first edge at which ``rst_n`` is low to edge R + 2. A
transfer completed at an earlier edge is lost with the rest of the state.

The reset loses all rays held by the unit, including one on the result port,
which is withdrawn without a transfer. A request on the L1 request port is
withdrawn the same way. The cache lines, the record base, BASE_VALID, both
counters and, in release 1.1, CONTROL are cleared. After the reset:

- ``ray_ready`` stays low until RECORD_BASE has been written. A ray held on
  the port across the reset is accepted only after that write.
- The L1 must have cancelled the unit's outstanding requests. No beat for a
  request made before the reset may arrive after it. A beat that arrives
  anyway for a line that is not pending is dropped, but one that arrives
  after its id has been requested again would fill the line with the wrong
  record.
- ``l1_rsp_ready`` is high again by edge R + 4.
- The bus pass-through is unaffected.
- The APB side learns of the reset through its own two-stage synchronizer.
  An access that the APB side handles while it sees the core domain in reset
  completes with PSLVERR and no effect. The core domain holds this notice
  for 31 ``clk`` cycles after edge R + 2, and the APB side sees its end up to
  three ``pclk`` cycles later (about 9 ``pclk`` cycles in all, at most
  46.1 ns at 943 ps and 43.7 ns at 869 ps in release 1.2), so an access that
  starts shortly after ``rst_n`` rises can still end with PSLVERR.
  Software repeats an access that ends with PSLVERR.
- An APB access in progress when ``rst_n`` falls completes with PSLVERR and
  no effect, or normally if the core performed it before the reset, in which
  case its effect is lost with the registers. No access in progress takes
  effect after the reset, however short the reset. The core answers each
  access once, and a reset does not change an answer that the APB side is
  taking, so a read returns either its value without PSLVERR or 0 with
  PSLVERR.

APB reset alone
~~~~~~~~~~~~~~~

``apb_pready`` is forced low as soon as ``presetn`` is low and stays low up
to edge P + 2, so no access completes in that time. ``apb_pslverr`` is low
from the first ``pclk`` edge with ``presetn`` low. An access in progress is
abandoned, and a write in it may or may not take effect in the core domain.
Software repeats a write that an APB reset abandoned.

Rays keep flowing. The record base, BASE_VALID, the counters, CONTROL
(release 1.1) and the cache are kept. The first access after the APB reset
completes normally, but it can take more wait states while the handshake of
the abandoned access returns to idle.

When the master clears ``apb_psel`` or ``apb_penable`` asynchronously as
``presetn`` falls, and the change lands on the ``pclk`` edge at which the
APB side would pass an access to the core, the core can perform the
previous access again, or a mix of the two, in place of the access in
progress. A repeated write of RECORD_BASE after a core reset sets
BASE_VALID with a base from before that reset. This is an open fault of
every release. It cannot happen while the APB inputs meet their input delay
at every ``pclk`` edge, including the one at which ``presetn`` falls
(specification, Crossings at a reset).

Requests that meet
------------------

Each SRAM is single-port, and the cache has one lookup port. Where two
requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two rays on one instance, the second looked up while the line is
       pending
     - One request. The second ray attaches to the pending line, both are
       served from the one fill, and both count as misses. A ray looked up
       after the third beat has been written hits.
   * - A ray whose index holds another instance's locked line (pending, or
       complete with rays not yet issued)
     - The ray waits and counts once, as a miss. When the line is complete
       and has no rays left to issue, the ray is retried, replaces the line
       and makes one request.
   * - A ray on the locked line's own instance while another ray waits for
       that index
     - The ray hits (or attaches to the pending line) and proceeds. The
       waiting ray waits longer, but at most 63 more rays take slots after
       it, because it holds its slot and results retire in order. The line
       is then released and the waiting ray is served.
   * - Several rays waiting for one index when it is released
     - The ray accepted first is retried first. A later waiting ray on the
       same instance then attaches without a further request. One on a third
       instance waits for the next release.
   * - A retry and a new ray's lookup in one cycle
     - The retry wins. The new ray waits a cycle in the input registers.
   * - A stash write at intake and an issue read in one cycle
     - The issue read wins. The new ray's lookup and stash write wait a
       cycle.
   * - A fill write and an issue read on a record SRAM in one cycle
     - The issue read wins. The fill waits a cycle, with ``l1_rsp_ready``
       low for one cycle.
   * - A box-test result write and a retirement read on the reorder SRAMs
       in one cycle
     - The write wins. The retirement read waits a cycle.
   * - Several lines needing a request
     - The lowest index is presented first whenever the port is free. Each
       take or replace gives one request.
   * - Beats of several lines, and requests and beats of different lines
     - Order is free. Each beat is written to the line it names.
   * - A beat for a line that is not pending, a beat already received, or
       beat number 3
     - Taken and dropped, without effect.
   * - An invalidate while lines are pending or have rays not yet issued
     - Those lines turn stale. Their rays are served from the line's
       fill. A
       stale pending line still takes its beats and still presents its
       request if it has not been presented. A ray looked up at a stale
       line's index waits until the line is complete and has no rays left,
       and then makes a fresh request, as a miss, even for the same instance.
       Rays accepted before the invalidate access completes may be served
       from either record. Rays accepted after it are served from a fill
       requested after the invalidate.
   * - An invalidate while lines are already stale
     - Stale lines stay stale and keep serving their rays. Other lines
       change as for the first invalidate.
   * - An invalidate while a ray waits for a locked index
     - The ray is retried after the invalidate and is served from a fresh
       fill.
   * - A RECORD_BASE write while rays are held or lines are valid or
       pending
     - ``ray_ready`` falls and the write waits until every ray already
       accepted has read its record. Those rays are served from the old
       base. The base then changes and every line turns invalid in one core
       cycle, so every ray accepted after the write is served from the new
       base. A ray accepted while the access is in progress, before
       ``ray_ready`` falls, counts as accepted before it.
   * - An APB write to a counter and an increment of that counter in one
       core cycle
     - The write wins, and the increment is lost.
   * - An APB read of a counter during traffic
     - The count at the core cycle in which the read is performed. The two
       counters are read by two accesses, so the pair is not a snapshot.
   * - A RECORD_BASE write while rays wait on the ray port
     - ``ray_ready`` rises after the write has taken effect in the core
       domain, before the access completes or after. Those rays are served
       from the new base.
   * - Two rays on one instance while CACHE_DISABLE is 1 (release 1.1)
     - Two requests, for the same address and id. The second ray waits until
       the first ray's line is complete and the first ray has issued, then
       replaces the line. Its request is presented only after the three
       beats of the first request have been taken. Both rays count as
       misses, the results leave in acceptance order, and the second result
       is computed from the beats of the second request.
   * - A ray on its own instance's complete line, with no ray left to issue
       from it, while CACHE_DISABLE is 1 (release 1.1)
     - The ray replaces the line at once and makes one request, as a miss.
   * - CACHE_DISABLE set while lines are pending, locked or stale (release
       1.1)
     - Rays already attached are served from the fill that they attached
       to, and a stale line keeps its rays and its beats. A ray looked up
       after the write at such an index waits for the lock and then makes a
       request of its own, even for the same instance.
   * - CACHE_DISABLE set or cleared while rays wait for a locked index
       (release 1.1)
     - Each waiting ray is retried when the line is unlocked, as with the
       bit unchanged, and follows the value in force at its retry. With 1 it
       replaces the line and makes a request. With 0 it is looked up as
       usual, and on a complete line of its own instance it hits without a
       request. It was counted at intake and is not counted again.
   * - An invalidate or a RECORD_BASE write while CACHE_DISABLE is 1
       (release 1.1)
     - As with the bit at 0. A CONTROL write never meets a RECORD_BASE
       write, because APB performs one access at a time.

Port timing
-----------

Port timing at the block's pins counts from the mean clock arrival at the
registers. Minimum delays are 0. Release 1.2 keeps these delays at 869 ps.

==========================  ===========  =======================
interface                   clock        input and output delay
==========================  ===========  =======================
ray, result                 clk          380 ps
L1 request and response     clk          470 ps
bus pass-through            clk          520 ps
APB                         pclk         2.5 ns
scan (shift mode)           both         2.5 ns
==========================  ===========  =======================
