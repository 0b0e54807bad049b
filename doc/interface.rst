======================================
Interlaken-WPQ interface specification
======================================

1 Overview
==========

Interlaken-WPQ accepts full and partial 64-byte line writes from four host
ports, keeps them in four banks inside the persistence domain, and writes them
to two media ports in dependency order. This document gives what is seen at
the top-level ports and registers of ``wpq_top``. It is complete enough to
build a testbench from. The partition pins are in the Interlaken-WPQ partition
interfaces, and the pipeline in the Interlaken-WPQ specification.

Every core-side port is synchronous to ``clk_core`` (1.176 ns). The APB ports
are synchronous to ``clk_apb`` (10 ns), which is asynchronous to ``clk_core``.
A transfer happens at a rising edge where both valid and ready are high.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the following table. Vectors are packed, port ``i``
in bits ``[i*W +: W]``.

================== ===== ======== ========= ================================================
Port               Dir   Width    Clock     Function
================== ===== ======== ========= ================================================
``clk_core``       in    1        ..        core clock, 850 MHz
``rst_core_n``     in    1        async     core reset, active low
``clk_apb``        in    1        ..        APB clock, 100 MHz
``rst_apb_n``      in    1        async     APB reset, active low
``host_wr_valid``  in    4        clk_core  beat valid, per host port
``host_wr_ready``  out   4        clk_core  beat accepted when high with valid
``host_wr_data``   in    4 x 256  clk_core  beat data, byte ``i`` of the beat in bits ``8i+7:8i``
``host_wr_be``     in    4 x 32   clk_core  bit ``i`` enables byte ``i`` of the beat
``host_wr_addr``   in    4 x 32   clk_core  line address, read on the first beat
``host_wr_tag``    in    4 x 12   clk_core  write tag, read on the first beat
``host_cpl_valid`` out   4        clk_core  one-cycle completion pulse
``host_cpl_tag``   out   4 x 12   clk_core  tag of the completed line
``media_wr_valid`` out   2        clk_core  line valid, per media port
``media_wr_ready`` in    2        clk_core  line taken when high with valid
``media_wr_data``  out   2 x 512  clk_core  line data, byte ``i`` in bits ``8i+7:8i``
``media_wr_mask``  out   2 x 64   clk_core  byte valid mask of the line
``media_wr_addr``  out   2 x 32   clk_core  line address
``flush_req``      in    1        clk_core  persistent flush request, level
``flush_done``     out   1        clk_core  flush complete, level
``apb_psel``       in    1        clk_apb   APB select
``apb_penable``    in    1        clk_apb   APB enable
``apb_pwrite``     in    1        clk_apb   APB write
``apb_paddr``      in    12       clk_apb   APB byte address
``apb_pwdata``     in    32       clk_apb   APB write data
``apb_prdata``     out   32       clk_apb   APB read data
``apb_pready``     out   1        clk_apb   APB ready
``apb_pslverr``    out   1        clk_apb   APB error
``scan_en``        in    1        ..        scan shift enable, 0 in functional mode
``scan_in``        in    12       ..        scan chain inputs
``scan_out``       out   12       ..        scan chain outputs
================== ===== ======== ========= ================================================

``scan_en`` must be 0 in functional operation. The RTL ties ``scan_out`` low.
The chains are stitched during implementation (Interlaken-WPQ specification,
section 11).

2.2 Host write ports
--------------------

A line is two beats. The first beat carries bytes 0 to 31 and the second
bytes 32 to 63. The port has no first-beat marker: the top counts beats per
port from reset. ``host_wr_addr`` and ``host_wr_tag`` are read with the first
beat and ignored with the second. A beat with all byte enables low is legal
and writes nothing. A line with no byte enable set in either beat is still
stored, drained and written to the media port with an all-zero mask.

The host must follow the valid/ready rules: once valid is high it stays high,
with the beat unchanged, until the beat is accepted. Between the two beats of
a line the host may pause for any number of cycles.

``host_wr_ready`` comes from a register. A port accepts at most one beat a
cycle, so a host can send one line every two cycles.

A line is completed by one ``host_cpl_valid`` pulse carrying its tag, once
the line's order among writes to its address is fixed. On an idle queue this
is 4 cycles after the second beat is accepted. Completions on one port come
in acceptance order. They have no backpressure. Tags are not checked for
uniqueness and are returned as they were given.

2.3 Media write ports
---------------------

Media port 0 carries lines whose address bit 0 is 0, media port 1 lines whose
address bit 0 is 1. ``media_wr_valid`` and the line fields come from
registers. A line stays on the port, unchanged, until ``media_wr_ready`` is
seen high. ``media_wr_ready`` may be held low for any time.

``media_wr_mask`` bit ``i`` is set when byte ``i`` was enabled by at least
one write merged into the line. Data bytes whose mask bit is 0 are undefined.

2.4 Flush sideband
------------------

``flush_req`` is a level from the power-fail logic, sampled on ``clk_core``.
While it is high, no new beat is accepted on any host port after the beats
already in flight, and every resident line is written to the media ports in
dependency order. ``flush_done`` rises at the later of 7 cycles after
``flush_req`` is first sampled high and 9 cycles after the media handshake of
the last line accepted whole. It falls within 3 cycles after ``flush_req``
falls. ``flush_done`` is never high while hold-off is released.

3 Ordering and conflicts
========================

3.1 Order at the media ports
----------------------------

Writes to one line address are written to media in the order in which they
reached their bank. A host that sends a write to a line only after it has
received the completion of an earlier write to the same line, from any port,
sees its write after the earlier one at the media port. The order of writes
to different addresses is free.

3.2 Two sources on one line
---------------------------

Two ports that send writes to the same line in overlapping cycles are ordered
by the bank's write arbiter, round robin per beat. Either order is possible.
The two writes appear as two separate media writes, in that order, and their
completions are returned in the same order.

3.3 Merge against allocate
--------------------------

A write merges into an existing entry when that line's youngest resident
write is from the same port and is not yet being drained. The merged line
carries the union of the byte masks, with the later write's bytes where both
wrote, and is written to media once. Otherwise the write takes a new entry
and is written to media as a separate line after the older writes to its
line. Whether a write merges depends on the drain timing, so a test must
accept either one media write with the merged bytes or two media writes in
order, unless the drain path is held full.

With ``media_wr_ready`` held low long enough for the drain path to fill, no
drain pick happens, so every same-port rewrite of a resident line merges.

3.4 Write against a drain pick (erratum)
----------------------------------------

The frozen release carries the following known erratum. A write from port
``s`` to line ``L`` is matched in the bank in cycle ``t``. If ``L``'s youngest
resident entry is from port ``s``, not open, and is picked for drain in the
same cycle ``t``, the write merges into an entry whose macro read has already
issued. Its bytes never reach the media port, although its completion is
returned. A match in cycle ``t - 1`` sets the entry's open flag, which
prevents the pick in cycle ``t``. A match in cycle ``t + 1`` finds the entry
draining and takes a new entry. The window is therefore exactly one cycle.

Software that avoids it must not rewrite, from the same port, a line whose
previous write from that port may still be resident. The testbench of the
frozen release places no same-port rewrite of a line where a drain pick can
meet it.

3.5 Flush against traffic
-------------------------

Hold-off stops acceptance at the next beat on every port, including between
the two beats of a line. A first beat whose second beat was not accepted
stays buffered, is not counted as resident, and is not completed. Its second
beat is accepted after the hold-off is released, so a flush never waits for
a host that stopped between beats. Lines that were accepted whole before the
hold-off took effect are drained before ``flush_done`` rises. Up to two beats
per port can be accepted after ``flush_req`` rises, since ready is
registered.

3.6 Hash change against resident lines
--------------------------------------

A write to ``HASH_SEL`` runs the same hold-off and drain. The new hash takes
effect only when no line is resident in any bank, buffer or station, apart
from lone first beats, so no address is ever split over two banks. Lone
first beats are hashed when they are sent to the bank, after the change. A
hash change requested while ``flush_req`` is high waits until ``flush_req``
falls. The three causes of hold-off (sideband flush, APB flush, hash change)
are kept apart, and each is released only by its own completion.

3.7 Source enable
-----------------

Clearing a bit of ``SRC_EN`` stops that port at the next line boundary: a
port between the two beats of a line still accepts the second beat. Setting
the bit allows the next beat. Lines already accepted are unaffected. A
``SRC_EN`` write takes effect at the host ports at most 50 ns after its
transfer completes, unless ``rst_apb_n`` is asserted in that time, which may
drop it.

4 Registers
===========

The registers are listed in the following table. Offsets are byte addresses
on ``apb_paddr``, and bits 1:0 of the address are ignored.

====== ============ ====== ======= =================================================
Offset Name         Access Reset   Fields
====== ============ ====== ======= =================================================
0x000  ``SRC_EN``   RW     0xF     bits 3:0, host port enables
0x004  ``HASH_SEL`` RW     0x0     bit 0, 0 = line-address bit 1, 1 = XOR fold
0x008  ``FLUSH``    WO     ..      write bit 0 = 1 to start a flush, reads 0
0x00C  ``STATUS``   RO     ..      see the following table
====== ============ ====== ======= =================================================

Unused bits read 0 and are ignored on write. An access to any other offset
returns ``apb_pslverr`` high, reads 0 and changes nothing. A write to
``STATUS`` is ignored without an error.

Every ``STATUS`` field follows the state of the block, so the register has
no fixed reset value. Its fields are listed in the following table.

=== ================= ==========================================================================
Bit Name              Meaning
=== ================= ==========================================================================
0   ``FLUSH_BUSY``    an APB flush was requested and has not completed
1   ``FLUSH_DONE``    the last APB flush completed, cleared by a ``FLUSH`` write with bit 0 set
2   ``QUEUE_EMPTY``   no line resident, at most 31 ns late
3   ``HASH_PENDING``  set by every ``HASH_SEL`` write and from a reset of either domain until
                      the core acknowledges it, also when the hash does not change
4   ``CORE_RESET``    the core domain is in reset, at most 40 ns late
=== ================= ==========================================================================

A late field shows a change in the core on ``apb_prdata`` within the time
given, so every read that completes later returns it.

``FLUSH_BUSY`` and ``HASH_PENDING`` are computed in the APB domain, so a
status read in the first transfer after a write already shows them set.

A write to ``FLUSH`` while ``FLUSH_BUSY`` is set is recorded and starts a
further flush when the current one completes. ``FLUSH_BUSY`` stays set until
that one completes too. A write to ``HASH_SEL`` while ``HASH_PENDING`` is set
is recorded and sent once the pending one is acknowledged. ``HASH_SEL`` reads
the last value written.

4.1 Wait states
---------------

Reads and writes complete with no wait state, except that writes to
``SRC_EN``, ``HASH_SEL`` and ``FLUSH`` are held in wait states while the core
domain is in reset. ``apb_pready`` is low while the APB domain is in reset.
A transfer held while ``rst_apb_n`` is low completes after the release, and a
write then takes effect.

4.2 Bank hash
-------------

The bank index of a line is ``{a[0], h}`` for line address ``a``. With
``HASH_SEL`` = 0, ``h = a[1]``. With ``HASH_SEL`` = 1, ``h`` is the XOR of
the odd address bits ``a[1] ^ a[3] ^ ... ^ a[31]``. Banks 0 and 1 drain to
media port 0, banks 2 and 3 to media port 1.

5 Resets
========

5.1 Core reset alone
--------------------

``rst_core_n`` is asserted asynchronously and released synchronously inside
the block. ``host_wr_ready``, ``media_wr_valid``, ``host_cpl_valid`` and
``flush_done`` fall as soon as ``rst_core_n`` is asserted and stay low while
the core domain is in reset, and every resident line is lost. A host that was
between the two beats of a line when the core reset was asserted must drop
valid and restart that line from its first beat, since the beat count
restarts at reset. ``STATUS.CORE_RESET`` is set, and writes to ``SRC_EN``,
``HASH_SEL`` and ``FLUSH`` wait. An APB flush in progress counts as
completed, since the reset leaves nothing resident, and a flush recorded
behind it starts once the core is out of reset.

After the reset the APB block replays ``SRC_EN`` and ``HASH_SEL`` into the
core, and ``host_wr_ready`` stays low until the replay is acknowledged. With
``flush_req`` low, ``host_wr_ready`` rises on every port enabled in
``SRC_EN`` at most 70 ns after the later of the two resets is released.
``flush_done`` does not wait for the replay, because a replayed hash change
waits for ``flush_req`` to fall.

5.2 APB reset alone
-------------------

``rst_apb_n`` resets the registers to their reset values. Traffic goes on.
After the reset the APB block replays the reset values into the core. All
ports are enabled, and if the core's hash differs from the reset value, the
hash is changed through the normal hold-off and drain. ``HASH_PENDING`` is
set from the reset until the core acknowledges the replayed hash, also when
the hash does not change. An APB flush in progress is abandoned and its
hold-off released. A sideband flush is not affected.

5.3 Minimum lengths
-------------------

Each reset must be held low for at least the time given in the following
table. The derivation is in the Interlaken-WPQ specification, section 2.5.

============== ========= ==============================================================
Reset          Minimum   What it must clear
============== ========= ==============================================================
``rst_core_n`` 40 ns     core pipelines and reset stations, the APB copy and handshakes
``rst_apb_n``  40 ns     APB station and registers, the core copy and handshakes
============== ========= ==============================================================

An access may start in the first cycle after a reset is released. It waits
for the reset's internal release in the normal way: ``host_wr_ready`` rises
once the core is out of reset and configured, and ``apb_pready`` follows the
rules of section 4.1.

6 Performance
=============

On an idle queue with media ready high, a line's media handshake follows its
first beat's handshake by 13 cycles, within the 15 that the flush hold-up
budget allows. The 13 cycles hold when the second beat follows in the next
cycle. Otherwise the media handshake is 12 cycles after the second beat's
handshake. With four ports streaming to four different banks, the block
accepts two lines and writes two lines a cycle, 108.8 GB/s each way at
850 MHz.
