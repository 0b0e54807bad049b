=====================
Interlaken-WPQ models
=====================

1 Models
========

The ordering rules of the queue are written down three times before the
RTL: as a Python reference model of the whole queue, and as two Murphi
models that check them exhaustively at the smallest size at which requests
collide. The models are listed in the following table.

==================== ====================== ======================================
File                 Kind                   Size
==================== ====================== ======================================
model/wpq_model.py   Python reference model 4 ports, 4 banks, 2 media ports, full
                                            line and entry sizes
model/wpq_messages.m Murphi, messages       2 sources, 1 bank, 2 lines, 2 entries
                                            per source, 2 writes each
model/wpq_pipeline.m Murphi, bank pipeline  2 sources, 1 bank, 2 lines, 2 entries
                                            per source, 3 writes each
==================== ====================== ======================================

The Python model is run by ``pytest tests/test_model.py`` and takes under a
second. ``make model`` runs outside CI. Each Murphi model is translated by rumur,
compiled with ``cc -O2 -mcx16`` and run under a limit of 300 s, and the
outputs are in ``build/model``.

2 Python reference model
========================

2.1 Contents
------------

The bank is modelled cycle by cycle with the stages of the Interlaken-WPQ
partition interfaces, section 2.2: input register, match with table update,
write stage (beat 0, then beat 1, which clears the open flag), drain pick
with the macro read issued at its edge, and the drain cycle that captures
the read data, frees the entry and unblocks its successor. Each entry has
the flops of section 2.3 (line address, valid, draining, youngest,
successor, blocked, open), the entries of a source form a FIFO, and the
macro contents are kept as 64 data bytes and a 64-bit mask per entry. A
read and a write of one entry at one edge return the old data.

Outside the bank every stage is one register: host station, front-end input
buffer, crossbar register, drain buffer, merge output register and media
station. The crossbar arbitrates per bank and per beat, round robin, and
sends a first beat only with its second beat held and an entry credit.
Credits, drain buffers (3 lines) and media stations (4 lines) follow the
specification's sizes. On an idle queue the model gives the completion in
cycle 5, 4 cycles after the second beat's handshake, and the media handshake
13 cycles after the first beat's handshake, as in the Interlaken-WPQ
specification, section 4.1.

Hold-off keeps one request per cause (sideband flush, APB flush, hash
change). Host ready is registered and drops on any beat. A cause completes
when hold-off has been in force for 4 cycles and nothing apart from lone
first beats has been resident for 4 consecutive cycles. These two counts
are the model's own, since the specification asks only that they cover the
registered stages. A hash change waits while ``flush_req`` is high.

``Queue(erratum=True)`` gives the frozen behaviour of the Interlaken-WPQ
interface specification, section 3.4. ``erratum=False`` gives the ECO,
which refuses a same-source merge into an entry picked in the same cycle.
The refused write allocates at its source's tail, unblocked and with no
successor link from the picked entry, and both entries hold the youngest
flag until the picked one is freed. The match then takes the pending entry.
The model leaves out resets, the APB protocol and scan.

2.2 Tests
---------

The tests in ``tests/test_model.py`` cover the cases in the following
table.

========================================= ================================================
Case                                      Checked
========================================= ================================================
hash modes                                channel bit kept, both ``HASH_SEL`` values
idle latency                              completion in cycle 5, media in cycle 13
two ports, one line                       two media writes in completion order
merge with media held                     one write, union of masks, later bytes win
other source                              allocates blocked, drains second
link in the pick cycle                    successor recorded in the pick cycle unblocked
link behind a draining entry              allocates unblocked, order kept
open flag at one edge (DR-12)             merge at the clear edge keeps its bytes, and
                                          loses them if the clear is given priority
erratum window                            ``erratum=True`` loses bytes at exactly one offset
ECO                                       no offset loses bytes
refused write                             allocates unblocked and unlinked, and the
                                          picked and new entries are both youngest
other source after a refused write        linked behind the new entry, drains third
pick-cycle case                           ``tests/cases/pick_cycle_merge.txt`` at the top
                                          with the second write 2, 3 and 4 cycles
                                          later, completions and media writes for
                                          both rules
random traffic, ECO                       every completed write in the final media image
drain credit                              no pick without a credit
flush                                     ``flush_done`` after the last whole line,
                                          lone first beat held over the flush
hash change                               applied only on an empty queue
three causes                              APB flush and hash change keep their own
                                          requests
========================================= ================================================

3 Message model
===============

3.1 Contents
------------

``model/wpq_messages.m`` has two hosts, the front end, one bank and the
media port as agents, joined by ordered channels of 3 messages. The
messages are first beat, second beat, completion, entry credit (free and
merge), drained line, drain credit and media write. A host sends a line as
its two beats, with the lower or the upper half enabled. The front end sends
a first beat with an entry credit once its second beat is held, and returns
the completion as the beat leaves. The bank matches a first beat against
every entry and merges, links behind or allocates in one step. It picks a
source head that is pending, not open and not blocked when it holds a drain
credit, and later drains the picked entry, freeing it and unblocking its
successor. Between the pick and the drain, beats are taken, so a write can
find its line's youngest entry draining.

A message that its receiver does not expect in its state is an error, as
listed in the following table.

====================================================== ========================
Error                                                  Receiver
====================================================== ========================
first beat before the previous second beat             bank
first beat without a free entry                        bank
second beat without a first, or for an entry not open  bank
drained line without a drain credit                    front end drain buffer
drain credit beyond the pool                           bank
entry credit beyond the bank's entries                 front end
completion that is not the host's next write           host
line that does not start with a first beat             front end
====================================================== ========================

3.2 Properties
--------------

The model checks these properties:

* ownership: a source's recorded entry is its own, valid and open; one
  youngest entry per line; a successor is a blocked entry of the same
  line; a blocked entry has a predecessor that links to it.
* data: once every write has drained, each half of each line at the media
  port holds the last write to it in bank arrival order, and every arrived
  write has been written.
* order: each media write covers the next writes of its line in bank
  arrival order.
* credits: entry and drain credits are conserved across the channels.
* deadlock: every state other than the final one has a transition that
  changes it (rumur's stuttering check). The final state starts again.

4 Pipeline model
================

4.1 Contents
------------

``model/wpq_pipeline.m`` steps the bank one clock per rule. A rule chooses
the content of the bank's input register for the cycle (idle, a first beat
with its source, line and enable, or a second beat) and whether a drain
credit returns. The cycle then computes, from registered state only, the
drain stage, the round-robin pick, the match and the write stage, and
applies them as at one edge: macro write, open-flag clear, free and
unblock, pick, table update. A merge's set of the open flag is applied
after the clear, so the set wins (DR-12). The read issued by the pick takes
the macro word before the edge's write. The match looks at pending entries
only, as the bank's OR of per-entry hits does, so a draining entry that
still holds the youngest flag takes no part.

The tables are those of the bank: per entry valid, line, draining,
youngest, successor with its valid bit, blocked, open and the two macro
halves, per source the FIFO head, tail and count and the entry recorded for
the second beat, the round-robin pointer and the drain credits. The front
end is reduced to what the bank sees: entry credits per source, a first
beat only after the previous second beat of its source, and at most 2
drain credits, returned for lines that have left the bank.

Two constants select the rules: ``ECO_FIX`` (false for the frozen design)
and ``OPEN_SET_WINS`` (true as specified). With ``ECO_FIX`` a first beat
whose hit entry is from its own source and picked in the same cycle
allocates an unblocked, unlinked entry. The picked entry sets its open flag
and keeps the youngest flag through its drain cycle, as the bank's entry
does. ``make model`` runs three variants, listed in the following table
with the result each must give.

====================== ========== ============= ================================================
Run                    ECO_FIX    OPEN_SET_WINS Required result
====================== ========== ============= ================================================
pipeline_frozen        false      true          invariant "drained line carries every merged write" fails
pipeline_eco           true       true          no error
pipeline_open_clear    true       false         invariant "drained line carries every merged write" fails
====================== ========== ============= ================================================

4.2 Properties
--------------

Each entry carries the write ids it should hold, updated when each beat is
matched. The invariant "drained line carries every merged write" compares
the drained data with them, and is the erratum's property. The others are
"media order is bank arrival order", "no completed write left behind" (at
the final state), "beat writes a live entry", "one youngest pending entry
per line", "successor is a blocked entry of the same line", "blocked entry
has a predecessor that links to it" and "entry credits match entries held".
The youngest-flag invariant counts pending entries only, because with the
ECO a draining entry keeps the flag beside the entry of the write that it
refused.
Deadlock is checked as in the message model.

5 Results
=========

The figures in the following table come from one ``make model`` run with
4 verifier threads (``MODEL_RUMUR`` set to ``rumur --deadlock-detection
stuttering --threads 4``). Counterexample runs stop at the first error, and
with several threads their state counts vary from run to run.

==================== ========== ============ ======= ======== ==============================
Run                  States     Rules fired  Time    State    Result
==================== ========== ============ ======= ======== ==============================
messages             16,581,715 85,218,840   166 s   85 B     no error
pipeline_frozen      573        715          < 1 s   27 B     erratum invariant fails
pipeline_eco         4,350,337  20,842,249   49 s    27 B     no error
pipeline_open_clear  651        788          < 1 s   27 B     erratum invariant fails
==================== ========== ============ ======= ======== ==============================

The whole run, translation and compilation included, took 3 minutes 52 s
and about 14.5 minutes of processor time. The message model is the longest
run and the closest to the limit of 300 s. Both counterexamples are four
cycles long.

6 Findings
==========

6.1 Pick-cycle merge (erratum)
------------------------------

With the frozen rules the pipeline model fails in four cycles. A source
writes line A, which allocates entry E (cycle 5 in the latency table's
numbering), and writes beats 0 and 1 (cycles 6 and 7). The same source
sends A again so that its first beat is matched in cycle 8, the cycle in
which E is picked. The match reads E as pending and not open, merges and
sets the open flag, but the read has issued at that edge. The beats land in
cycles 9 and 10, after the read, and E is freed in cycle 9, so the write is
completed and never reaches the media port. The window is exactly one
cycle: a match in cycle 7 sets the open flag at the edge that clears it,
which prevents the pick, and a match in cycle 9 finds E draining and
allocates. The directed case is ``tests/cases/pick_cycle_merge.txt``.
With ``ECO_FIX`` the match in cycle 8 is refused, the write takes its own
entry behind E in its source's FIFO, and ``pipeline_eco`` finds no error.

The stale second beat of that write lands in the freed entry in cycle 10
and clears its open flag. It does no further harm, because the source's
FIFO cannot wrap to that slot within two cycles and an allocation rewrites
all 64 mask bits.

6.2 Open-flag priority (DR-12)
------------------------------

With the ECO rule and the clear given priority, the model fails in four
cycles. A same-source rewrite matched in cycle 7 merges while beat 1 of the
first write clears the open flag at the same edge. With the clear winning,
E is picked in cycle 8 and the merged beats land after the read. The ECO
does not cover this, since the match was one cycle before the pick. The
case is ``tests/cases/open_flag_edge.txt``. The ECO variant with the set
winning passes, so the ECO is complete only together with DR-12's rule.

6.3 Other observations
----------------------

A write that finds its line's youngest entry draining allocates unblocked.
Order is kept only because the draining entry is freed in the cycle after
its pick, while the new entry stays open for at least two cycles. A longer
drain stage (a second read cycle, for example) would need the link to be
blocked as well.

A port that rewrites one line every two cycles keeps that line's entry open
for as long as it does so, because each merge sets the open flag at the
edge at which the previous second beat clears it. The line drains two
cycles after the last rewrite. This is not a deadlock, since hold-off stops
the port, but the 13-cycle latency holds only for a line that is not
rewritten.

Neither model found a deadlock, a credit leak or an ordering fault with the
specified rules.

7 Decisions and cuts
====================

7.1 Decisions
-------------

The specification leaves the following points open. The models resolve
them as stated, and the RTL should do the same.

* A merge refused by the ECO allocates at its own source's tail,
  unblocked and with no successor link from the picked entry. The picked
  entry is that source's head, so the FIFO keeps the new entry behind it.
  The Interlaken-WPQ specification, section 12.1, now states this rule.
  A blocked entry linked as the picked entry's successor was dropped,
  because the bank cannot build that link (Interlaken-WPQ design review,
  section 1, ECO-1). The veto is one term on each entry's merge hit (the
  entry picked in the same cycle).
* The picked entry keeps its youngest flag through its drain cycle beside
  the refused write's entry, and the match ignores draining entries, so a
  later write finds the new entry.
* The second beat's match only looks up the entry recorded for its source
  and updates no flag but open, through its write stage.
* A new entry's first beat writes all 64 mask bits, so a stale beat left in
  a freed entry is overwritten.
* The input register only delays the beat by one cycle and reads no table,
  so the pipeline model starts at the match stage.
* The message model reads one line at a time (no pick while an entry is
  draining), which is the bank's single drain register.
* Entry and drain credits return at the earliest possible time in the
  models. Later returns only remove behaviours.
* The Python model's hold-off and empty counts (4 cycles each) are its own
  values.

7.2 Cut down and left out
-------------------------

The sizes are the smallest at which two sources collide on one line with a
merge, a link and a full FIFO. The following are left out:

* more than two sources, one bank, two lines and two entries per source,
  and more than 2 (message model) or 3 (pipeline model) writes per source;
* byte enables, reduced to one enable per half line (pipeline model) or
  one enabled half per write (message model), and data reduced to write
  ids;
* the front end's arbitration, hash, drain buffers beyond two lines,
  media merge and stations, which the message model reduces to channels;
* a check of the completion's order point (DR-3), since the message
  model returns a completion in the same step as it sends the first beat
  to the bank;
* flush, hash change, source enables and resets, which only the Python
  model covers (resets not at all).

With all three byte-enable choices per write, the message model passed 100
million states without finishing in 300 s, and was cut to the sizes above.
