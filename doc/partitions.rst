===================================
Interlaken-WPQ partition interfaces
===================================

1 Levels
========

The top ``wpq_top`` holds one front end ``u_frontend`` (``wpq_frontend``)
and four banks ``u_bank0`` to ``u_bank3`` (``wpq_bank``). Every signal that
crosses a partition pin leaves a register on one side and enters a register
on the other, so no combinational path crosses a partition pin. Flow control
between levels uses credits. Sizes are in ``wpq_pkg``.

All partition ports other than ``clk_core`` and the scan ports carry 0.706 ns
of input and output delay on ``clk_core`` in the partition constraints.

Every partition has ``clk_core``, ``rst_core_n`` (active low, synchronous,
from a reset station register in the top) and ``scan_en``, ``scan_in``,
``scan_out``, with ``scan_out`` tied low in the RTL. The partition registers
``rst_core_n`` once more before use.

2 Bank
======

2.1 Pins
--------

The bank's pins are listed in the following table. All lie on the bank's
south edge, write side in the west half and drain side in the east half.

=============== ===== ===== ====================================================
Pin             Dir   Width Function
=============== ===== ===== ====================================================
``wr_valid``    in    1     a beat from the crossbar register
``wr_first``    in    1     1 for a line's first beat, 0 for its second
``wr_src``      in    2     host port of the beat
``wr_addr``     in    32    line address, valid with the first beat
``wr_data``     in    256   beat data
``wr_be``       in    32    beat byte enables
``cr_free``     out   4     one pulse per source when an entry of that source is freed
``cr_merge``    out   4     one pulse per source when a first beat merged
``dr_valid``    out   1     a drained line
``dr_addr``     out   32    its line address
``dr_data``     out   512   its data, byte ``i`` in bits ``8i+7:8i``
``dr_mask``     out   64    its byte mask
``dr_credit``   in    1     one pulse per line that left the front end's drain buffer
``empty``       out   1     no valid entry and no beat or line in the bank's pipeline
``scan_in``     in    2     scan inputs
``scan_out``    out   2     scan outputs
=============== ===== ===== ====================================================

The front end never sends a first beat to a bank without a free entry credit
for its (bank, source), and always sends a line's second beat to the same
bank after its first, possibly with other sources' beats between them. A
source's next first beat never reaches the bank before its previous second
beat. The bank starts with ``FE_DRAIN_LINES`` drain credits and picks a line
only with a credit.

2.2 Pipeline
------------

A first beat is handled in the cycles of the following table, counted as in
the specification's latency table.

===== ==========================================================================
Cycle Stage
===== ==========================================================================
4     input register (``wr_*`` captured)
5     match against every entry, merge-or-allocate decision, table update
6     write stage register drives ``waddr_in``, ``wdata_in``, ``wmask_in``, ``wen_in`` (beat 0)
7     the same for beat 1, which writes the entry recorded for its source; open flag cleared
8     drain pick from registered state, ``raddr_in`` and ``ren_in`` driven by the pick
9     read data captured into the drain register, entry freed, successor unblocked
10    ``dr_*`` seen by the front end
===== ==========================================================================

Each beat writes a 32-bit half of all nine macros. Data macro ``k``
(0 to 7) holds bytes ``4k`` to ``4k+3`` of the lower half in bits 31:0 and
the same bytes of the upper half in bits 63:32, with a bit mask expanded from
the byte enables. The mask macro holds the line's 64 byte-valid bits. A first
beat that allocates writes all 64 mask bits, its own 32 from ``wr_be`` and
the other 32 cleared. Every other beat sets the mask bits of its enabled bytes
and leaves the rest. A drain reads all nine macros at the entry's address.

2.3 Entries
-----------

The bank holds ``4 x ENTRIES_PER_SOURCE`` entries, indexed by source and
slot, and the entry index is the macro address. Each source's entries form a
FIFO in allocation order. Each entry has in flops: line address, valid, a
state (pending or draining), a youngest-of-line flag, a successor index with
its valid bit, a blocked flag and an open flag.

In the match cycle a first beat's address is compared with every valid entry.
At most one valid entry of a line has the youngest flag.

* If that entry is from the same source and pending, the write merges into
  it, sets its open flag and returns ``cr_merge`` for its source.
* If it is pending and from another source, the write allocates at its
  source's tail, blocked, recorded as that entry's successor, and takes the
  youngest flag.
* If it is draining, the write allocates unblocked and takes the youngest
  flag.
* If there is none, the write allocates unblocked and youngest.

A new entry is open. Where a merge sets an entry's open flag at the edge at
which an earlier second beat clears it, the set wins. A source's head is
picked when it is valid, pending, not open, not blocked, and a drain credit
is free, round robin over the sources. The picked entry is draining in the
next cycle, while its read data is captured, and is freed at the end of that
cycle with ``cr_free`` for its source. Its successor, read from the entry in
that cycle, is unblocked then, so a successor linked in the pick cycle itself
is not missed.

The match reads registered state only. A same-source write matched in the
cycle in which its line's youngest entry is picked therefore merges into an
entry whose read has issued (the erratum of the interface specification,
section 3.4).

2.4 Macro wrapper
-----------------

``wpq_regfile`` wraps one ``fakeregfile_64x64`` (``wclk``, ``wen_in``,
``waddr_in[5:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``, ``rclk``,
``ren_in``, ``raddr_in[5:0]``, ``rdata_out[63:0]``). Both clocks are
``clk_core``. A write stores ``wdata_in`` bits whose ``wmask_in`` bit is 1 at
``waddr_in`` at the rising edge with ``wen_in`` high. A read with ``ren_in``
high returns the word at ``raddr_in`` on ``rdata_out`` after the rising edge,
and ``rdata_out`` holds its value otherwise. A read and a write of the same
address at one edge return the old word. The project's behavioural model of
the macro, ``rtl/fakeregfile_64x64.sv``, has the LEF's pins.

3 Front end
===========

3.1 Pins
--------

The front end's pins are listed in the following table. Per-port, per-bank
and per-media vectors are packed with index 0 in the low bits. Credit vectors
from the banks are indexed ``[bank*4 + source]``.

================== ===== ========= ==============================================
Pin                Dir   Width     Function
================== ===== ========= ==============================================
``hs_valid``       in    4         a beat from a host station
``hs_first``       in    4         1 for a line's first beat
``hs_data``        in    4 x 256   beat data
``hs_be``          in    4 x 32    beat byte enables
``hs_addr``        in    4 x 32    line address, valid with the first beat
``hs_tag``         in    4 x 12    tag, valid with the first beat
``hs_credit``      out   4         one pulse per beat slot freed in the input buffer
``hs_cpl_valid``   out   4         completion, when the line's first beat leaves the crossbar register
``hs_cpl_tag``     out   4 x 12    its tag
``hs_hold``        out   1         hold-off in force, stations stop at the next beat
``bk_wr_valid``    out   4         crossbar register, per bank
``bk_wr_first``    out   4
``bk_wr_src``      out   4 x 2
``bk_wr_addr``     out   4 x 32
``bk_wr_data``     out   4 x 256
``bk_wr_be``       out   4 x 32
``bk_cr_free``     in    16        entry freed, per bank and source
``bk_cr_merge``    in    16        write merged, per bank and source
``bk_dr_valid``    in    4         drained line, per bank
``bk_dr_addr``     in    4 x 32
``bk_dr_data``     in    4 x 512
``bk_dr_mask``     in    4 x 64
``bk_dr_credit``   out   4         one pulse per line leaving a drain buffer
``bk_empty``       in    4         bank empty
``ms_valid``       out   2         merged line, per media port
``ms_addr``        out   2 x 32
``ms_data``        out   2 x 512
``ms_mask``        out   2 x 64
``ms_credit``      in    2         one pulse per line leaving a media station
``st_empty``       in    1         every top station empty, lone first beats aside
``fl_req``         in    1         registered ``flush_req``
``fl_done``        out   1         flush complete, registered to ``flush_done`` by the top
``cf_hash_req``    in    1         one-cycle request to apply ``cf_hash_sel``
``cf_hash_sel``    in    1         requested hash select, held with the request
``cf_hash_ack``    out   1         one-cycle acknowledge once the hash is in force
``cf_flush_req``   in    1         one-cycle APB flush request
``cf_flush_done``  out   1         one-cycle completion of an APB flush
``cf_apb_rst``     in    1         APB domain in reset, synchronized
``fe_empty``       out   1         nothing resident, lone first beats aside
``scan_in``        in    2
``scan_out``       out   2
================== ===== ========= ==============================================

3.2 Function
------------

Each port's beats enter an input buffer of ``FE_INPUT_BEATS`` beats. A
first beat at the head is sent only when its second beat is held behind it
and the target (bank, source) has an entry credit. The bank is computed from
the first beat's address with the hash in force when it is sent. Each bank's
write port is arbitrated per beat, round robin over the ports whose head beat
targets it. The completion is returned when the first beat is loaded into
the crossbar register, which always passes it to the bank in the next cycle,
so the line's order at the bank is fixed from then on.

Entry credits start at ``ENTRIES_PER_SOURCE`` per (bank, source), are taken
by each first beat sent, and come back on ``bk_cr_free`` and
``bk_cr_merge``. Each bank drains into a drain buffer of ``FE_DRAIN_LINES``
lines. Each media port takes one line a cycle from its two banks, round
robin, into its output register, with ``MEDIA_STATION_LINES`` credits for
its media station.

Hold-off has three causes, each with its own request: sideband flush
(``fl_req``), APB flush (``cf_flush_req`` until done) and hash change
(``cf_hash_req`` until applied). ``hs_hold`` is high while any is set. A
cause completes when the hold-off has been in force long enough to cover the
registered stages and every bank, buffer and station has been empty for
enough consecutive cycles to cover the registered empty flags. A hash change
also waits while ``fl_req`` is high. ``cf_apb_rst`` abandons the APB flush
and a hash change in progress. A hash request whose value equals the hash in
force is acknowledged at once.

4 Top
=====

The top holds the host stations, media stations, flush station, APB
register block, clock-domain crossings, reset synchronizers and reset
stations. Its own ports are in the interface specification. Its scan chains
are ``scan_in[1:0]`` and ``scan_out[1:0]`` of each bank in top bits
``2b+1:2b``, the front end's in bits 9:8, and the top's own ``clk_core`` and
``clk_apb`` chains in bits 10 and 11.

Each host station is a two-entry skid buffer at the pins with registered
ready. It counts beats to mark first beats, applies the source enable at line
boundaries and ``hs_hold`` at any beat, and sends beats to the front end on
``FE_INPUT_BEATS`` credits. It drives ``host_cpl_valid`` and ``host_cpl_tag``
from registers loaded from ``hs_cpl_*``. Each media station is a buffer of
``MEDIA_STATION_LINES`` lines with ``media_wr_*`` from registers. Its output
register loads, and its credit returns, from the live ``media_wr_ready``.
