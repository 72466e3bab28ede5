Solleret-ITU register map
=========================

The registers are reached over APB on ``pclk``. Addresses are byte offsets in
the 4 KiB window of ``apb_paddr``. Every register is 32 bits wide. The
registers live in the core clock domain, so each access takes several
``pclk`` cycles to complete (``apb_pready`` low in the meantime).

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
========  ==============  ======  ==========  ================================================

The record of instance ``n`` is at ``{RECORD_BASE, 8'h00} + 96 * n``, a 40-bit
byte address that wraps modulo 2^40.

A write to HIT_COUNT or MISS_COUNT loads the written value. When a write and
an increment of the same counter fall in one core cycle, the write wins and
that increment is lost. A read returns the count in the core cycle at which
the read is performed.

Errors
------

``apb_pslverr`` is high with ``apb_pready`` for:

- an address that is not one of the offsets above, including an address
  that is not a multiple of 4;
- a write to STATUS;
- any access while the core domain is in reset. The access has no effect and
  reads return 0.

An access with an error has no effect. Writes to unused bits are ignored.
