Broach-SPB register map
=======================

Registers are 16 bits wide and reached through the register port (see the
interface specification, section Register port). Address bits 11:8 select a
block: 0 is the top, 1 to 4 are rows 0 to 3. Addresses that no register uses
read as 0 and ignore writes, and so do unused bits. No register has a read side
effect.

Counters saturate at 65535. A write sets a counter to the written value, and
an increment in the same cycle is added to it.

Top block (0x000 to 0x0FF)
--------------------------

=========  ===================  ======  ======  ===================================
Address    Name                 Access  Reset   Bits
=========  ===================  ======  ======  ===================================
0x000      ``ID``               RO      0x5B50  block identifier
0x001      ``EVENT_BINS``       RW      31      4:0, bins per event minus one
0x002      ``TILT0``            RW      0       7:0, row 0 signed tilt tangent,
                                                scaled so that the correction
                                                is ``(z * TILT0) >>> 6``
0x003      ``TILT1``            RW      0       7:0, row 1, as ``TILT0``
0x004      ``TILT2``            RW      0       7:0, row 2, as ``TILT0``
0x010      ``UNMATCHED``        RW      0       points of rows 0 to 2 in stored
                                                bins without a partner
0x011      ``DROPPED_EVENTS``   RW      0       events that found no free buffer
0x012      ``DISCARDED_BINS``   RW      0       strobes outside an open event,
                                                a dropped event's first strobe
                                                included
0x013      ``STATUS``           RO      0       see below
=========  ===================  ======  ======  ===================================

``STATUS`` bits:

====  ==========================================================
Bit   Meaning
====  ==========================================================
0     buffer 0 holds an event that is not yet released
1     buffer 1 holds an event that is not yet released
2     an event is open
3     ``fit_event_ready``
4     buffer of the oldest unreleased event (the one the fit port
      reads), bit 5 when no event is unreleased
5     buffer that the next event will take
====  ==========================================================

Row blocks (0x100 to 0x4FF)
---------------------------

Row ``r`` has its block at ``0x100 * (r + 1)``. Offsets within a block:

============  ======================  ======  ======  =========================
Offset        Name                    Access  Reset   Bits
============  ======================  ======  ======  =========================
0x00 to 0x11  ``PED0`` to ``PED17``   RW      0       9:0, pedestal of channel
0x20 to 0x31  ``GAIN0`` to            RW      128     7:0, gain, 128 means 1.0
              ``GAIN17``
0x40          ``THRESHOLD``           RW      20      9:0, maximum threshold
0x41          ``DROPPED_CLUSTERS``    RW      0       maxima past ``3 * LANES``
0x42          ``LANES``               RO      LANES   1:0, estimator lanes
============  ======================  ======  ======  =========================

For example, the gain of channel 5 of row 2 is at 0x325, and row 3's
threshold at 0x440.
