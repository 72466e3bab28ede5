Solleret-ITU register map
=========================

The registers are reached over APB on ``pclk``. Addresses are byte offsets in
the 4 KiB window of ``apb_paddr``. Every register is 32 bits wide. The
registers live in the core clock domain, so each access takes several
``pclk`` cycles to complete (``apb_pready`` low in the meantime). The
interface document gives the wait states and the behaviour at each reset.

========  ==============  ======  ==========  ================================================
offset    name            access  reset       function
========  ==============  ======  ==========  ================================================
0x000     RECORD_BASE     RW      0x00000000  bits 31:0 hold address bits 39:8 of the record
                                              table. A write also sets BASE_VALID.
0x004     INVALIDATE      WO      n/a         a write with bit 0 set invalidates the cache.
                                              Reads return 0.
0x008     HIT_COUNT       RW      0x00000000  rays that hit at intake, modulo 2^32
0x00C     MISS_COUNT      RW      0x00000000  rays that missed at intake, modulo 2^32
0x010     STATUS          RO      0x00000000  bit 0: BASE_VALID. Bits 31:1 read 0.
0x014     CONTROL         RW      0x00000000  bit 0: CACHE_DISABLE. Bits 31:1 read 0.
                                              From release 1.1 (change 1).
========  ==============  ======  ==========  ================================================

The reset column gives the value after a core reset. An APB reset alone
changes no register.

Record base
-----------

The record of instance ``n`` is at ``{RECORD_BASE, 8'h00} + 96 * n``, a 40-bit
byte address that wraps modulo 2^40. A read returns the last value written.
A write of any value, 0 included, sets BASE_VALID, which only a core reset
clears. ``ray_ready`` stays low while BASE_VALID is 0, so software writes
RECORD_BASE after every core reset before rays can be accepted.

A base write is a barrier. The core domain holds ``ray_ready`` low and
waits until every ray already accepted has read its record, then changes the
base, sets BASE_VALID and invalidates every line in one core cycle, and only
then completes the access. Rays accepted before the write use the old table
and rays accepted after it the new one. The access therefore has as many wait
states as the slowest outstanding fill needs. Software that moves the record
table writes RECORD_BASE alone.

Invalidate
----------

A write with bit 0 set turns each line that is pending, or valid with rays
still to read it, into a stale line, and any other valid line into an
invalid one. A line that is already stale stays stale. The invalidate applies to rays accepted after the access completes. A write with bit 0
clear has no effect, and bits 31:1 are ignored.

Counters
--------

Every accepted ray adds one to exactly one of HIT_COUNT and MISS_COUNT, at
its lookup at intake. It is a hit when its line is valid with its own
instance at that lookup and CACHE_DISABLE is 0, and a miss otherwise. While
CACHE_DISABLE is 1 every ray counts as a miss and HIT_COUNT does not change.
A ray that waits for a locked line and is retried is not counted again.

A write to HIT_COUNT or MISS_COUNT loads the written value. When a write and
an increment of the same counter fall in one core cycle, the write wins and
that increment is lost. A read returns the count in the core cycle at which
the read is performed.

Control
-------

CONTROL was added by change 1 and is present from release 1.1. Release 1.0
has no register at offset 0x014 and answers every access to it with an
error.

CACHE_DISABLE (bit 0) runs the unit with its instance cache out of use, so
that a fault in the line state or in record retention can be told apart from
a fault in the arithmetic. While it is 1, a lookup that finds its line valid
or pending for its own instance treats the line as one of another instance.
No ray then reads a line that it did not take itself, and every ray's record
comes from an L1 request made at or after its lookup. A ray whose lookups
all fall while the bit is 1 makes exactly one request. The lookup rules are
given in the specification (Instance cache, Lookup) and the outcome at the
ports in the interface document (Cache disable).

A write takes effect in the core cycle in which the core domain performs it,
for every lookup in a later cycle, retries of rays accepted earlier
included. The access does not wait for rays in flight, unlike a write of
RECORD_BASE. Lines, their fills and the rays already attached to them are
left as they are. A read returns the last value written. Bits 31:1 are
ignored on write. A core reset clears CACHE_DISABLE, and an APB reset alone
keeps it.

Errors
------

``apb_pslverr`` is high with ``apb_pready`` for:

- an address that is not one of the offsets above, including an address
  that is not a multiple of 4 (in release 1.0 this includes 0x014);
- a write to STATUS;
- any access while the APB side sees the core domain in reset. The APB side
  holds this view for 31 ``clk`` cycles after the core domain leaves reset
  and sees its end up to three ``pclk`` cycles later, about 9 ``pclk``
  cycles in all, so that no access that was in progress at a core reset,
  however short, takes effect after it.

An access with an error has no effect, and a read with an error returns 0.
Writes to unused bits are ignored.
