============================
Interlaken-WPQ specification
============================

1 Design
========

Interlaken-WPQ is the persistent write-pending queue of a CXL Type 3
memory-expander controller, built in ASAP7 for 850 MHz. It sits inside the
persistence domain between the transaction layers of four host ports and two
DDR5 channel controllers. Full and partial 64-byte line writes arrive as two
256-bit beats, are held in four banks, and leave in dependency order on two
512-bit media write ports. A global persistent flush, started by the
power-fail logic or by software, writes every resident line out before it
reports done.

The design has three levels, listed in the following table. The names are
used unchanged by every configuration, design file and script.

=========== ================ ======================= ==================================================
Level       Module           Instances               Contents
=========== ================ ======================= ==================================================
top         ``wpq_top``      1                       host, media and flush stations, APB register block,
                                                     clock-domain crossings, reset synchronizers and
                                                     reset stations
front end   ``wpq_frontend`` ``u_frontend``          bank hash, 4x4 beat crossbar, entry credits,
                                                     drain merge onto two media ports, hold-off and flush
bank        ``wpq_bank``     ``u_bank0`` to          ``4 x ENTRIES_PER_SOURCE`` entries, nine
                             ``u_bank3``             ``fakeregfile_64x64`` macros, match, link and drain
=========== ================ ======================= ==================================================

The bank and the front end are hardened partitions. The top instantiates
them and adds its own logic, and timing is judged flat across both levels.
Shared sizes are in ``wpq_pkg``. ``ENTRIES_PER_SOURCE`` is 16 and may be set
from 8 to 16 after the first synthesis. Throughput does not depend on it,
since the entry credit loop of section 4.2 needs 4 entries. A smaller
setting only shortens the reach of merges.

1.1 Sizes
---------

The register bits of each level follow from the port widths and the pool
depths of section 4.2. They are listed in the following table with the area
they take as ``SDFHx1`` scan flops (0.3645 um2 each), beside the size
estimates of the requirements and the ``cells`` setting of each sign-off
configuration. The synthesis size check allows 1.5 times that setting.

=========== ============= ============= ============= ============== ===========================
Level       Estimate      ``cells``     Register bits Register area  Synthesized cells
            (cells)       setting       (derived)     (um2)          (flops), run 01
=========== ============= ============= ============= ============== ===========================
bank        22,000        44,000        4,130         1,505          14,313 (4,282)
front end   22,000        44,000        17,948        6,542          51,717 (18,065)
top (own)   10,000        20,000        7,750         2,825          26,364 (9,062)
=========== ============= ============= ============= ============== ===========================

The front end is dominated by its buffers. Its input buffers hold
4 x 6 x 333 = 7,992 bits, its drain buffers 4 x 3 x 608 = 7,296 bits, its
crossbar registers 1,296 bits and its media output registers 1,218 bits.
The top's media stations hold 2 x 4 x 609 = 4,872 bits and its host
stations 2,740 bits. The bank's entry table is 64 x 44 = 2,816 bits, and
its input, write-stage and drain registers add the rest. With their muxes
and buffers the front end and the top are expected above the requirements'
estimates, which the ``cells`` settings allow for. The bank is expected
below its estimate at 16 entries per source, so 16 is kept unless the first
synthesis shows otherwise.

The settings taken from the implementation are listed in the following
table.

======================== =========================================================
Figure                   Value
======================== =========================================================
``ENTRIES_PER_SOURCE``   16, the nearest accepted value to a 22,000-cell bank (run 01)
SLVT share of cells      at most 32%; bank 10.1%, front end 8.0%, top 8.5% (run 01)
======================== =========================================================

2 Clocks, resets and modes
==========================

2.1 Clocks and modes
--------------------

The design has two clocks and two modes, listed in the following table. SDC
clock names equal the port names.

============ ======= ===================== ================================================
Name         Kind    Value                 Notes
============ ======= ===================== ================================================
``clk_core`` clock   1.176 ns (850 MHz)    every partition, and both ports of every macro
                                           through its own clock gate
``clk_apb``  clock   10 ns (100 MHz)       APB register block only, asynchronous to
                                           ``clk_core``
``func``     mode    ``scan_en`` = 0       setup uncertainty 35 ps, hold 8 ps
``shift``    mode    ``scan_en`` = 1       both clocks at 10 ns, same uncertainty
============ ======= ===================== ================================================

Targets apply at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and
hold applies at FF as well. The macro has a typical view only, so figures
that rest on it are estimates, and it takes a 10% derate.

2.2 Reset structure
-------------------

Every flop uses a synchronous reset except the two asynchronous stages of
each reset synchronizer, because no ASAP7 scan flop has an asynchronous
reset. Each reset is synchronized in its own domain, and each domain
receives a copy of the other domain's reset. The copy is the other
domain's synchronizer output, which is asserted asynchronously in its own
domain, passed through a ``wpq_sync`` of two plain stages on the receiving
clock, so that both of its edges are synchronous there. Only the output of
those plain stages is used in logic. The stages are listed in the following table.

====================== =========== ======================================= ===================================
Reset seen             Clock       Stages                                  Used by
====================== =========== ======================================= ===================================
``rst_core_n``         clk_core    2 asynchronous, 1 reset station in the  partitions and stations
                                   top, 1 register in each partition
``rst_core_n``         clk_core    2 asynchronous, 1 reset station, 2      crossing logic of the top
                                   registers
``rst_apb_n``          clk_apb     2 asynchronous, 1 APB station           APB register block
core reset in APB      clk_apb     core synchronizer, 2 plain              ``CORE_RESET``, wait states,
                                                                           handshake idle, replay
APB reset in core      clk_core    APB synchronizer, 2 plain, 1 register   crossing logic of the top, and the
                                                                           front end through ``cf_apb_rst``
====================== =========== ======================================= ===================================

The reset station is the register that drives each partition's
``rst_core_n`` pin, and the partition registers it once more, so that the
reset crosses the partition pin like every other signal. Both clocks must
run while either reset is asserted.

2.3 Core reset alone
--------------------

While the core domain is in reset, ``host_wr_ready``, ``host_cpl_valid``,
``media_wr_valid`` and ``flush_done`` are low, and every resident line is
lost. A host that was between the two beats of a line drops valid during
the reset and restarts that line from its first beat, since the beat count
of every port restarts at reset. The four handshake outputs are gated by the
core reset synchronizer's output, so they fall as soon as ``rst_core_n`` is
asserted, ahead of the reset stations. ``flush_done`` does not wait for the
configuration replay, because a replayed hash change waits for ``flush_req``
to fall and would otherwise hold ``flush_done`` low through a whole flush.
The APB domain sees the reset through its copy. It sets
``STATUS.CORE_RESET``, idles its requests and holds writes to ``SRC_EN``,
``HASH_SEL`` and ``FLUSH`` in wait states. An APB flush in progress counts
as completed, since the reset leaves nothing resident: ``FLUSH_BUSY``
clears and ``FLUSH_DONE`` sets. A flush recorded behind it starts once the
core is out of reset.

When the APB domain sees the release, it replays ``SRC_EN`` and
``HASH_SEL`` into the core, and host ready stays low until the replay is
acknowledged. The core's hash resets to 0, so with ``HASH_SEL`` = 1 the
replay is a hash change with its hold-off window, and ``host_wr_ready``
rises 14 core edges after the request toggle. They are the request
synchronizer (2), the request register (1), the hold-off register (1), the
five-cycle window that ends in the acknowledge (5), the crossing logic's
acknowledge and loaded registers (2), the ``configured`` register (1), the
station's landing register (1) and its ready register (1). A replayed hash
equal to the core's is acknowledged at once, in 9 core edges. The cases are
listed in the following table, counted from the later release.

===================================================== ========================================== =========
Case                                                  Edges                                      Time (ns)
===================================================== ========================================== =========
core reset alone, ``HASH_SEL`` = 1                    2 core (synchronizer), 4 APB (copy, replay 58.8
                                                      request and toggle), 14 core
``rst_apb_n`` released last                           5 APB (synchronizer, station, replay       60.6
                                                      request and toggle), 9 core
``rst_apb_n`` asserted as a replayed change to 1 ends 5 APB, 14 core                             66.5
===================================================== ========================================== =========

In the last case the APB reset is asserted after the front end has loaded
hash 1 and before the crossing logic has recorded the acknowledge, which it
no longer does while it is idled. The replay of the reset value 0 is then a
further hash change. The 70 ns bound of the Interlaken-WPQ interface
specification, section 5.1, covers all three.

2.4 APB reset alone
-------------------

``rst_apb_n`` resets the registers to their reset values, and
``apb_pready`` is low while the APB domain is in reset. Traffic goes on. The
core sees the reset through its copy and idles its acknowledges and its
flush completion toggle. The front end abandons an APB flush or a hash
change in progress and releases its hold-off. A sideband flush is not
affected. After the release the APB block replays the reset values
(``SRC_EN`` = 0xF, ``HASH_SEL`` = 0). If the core's hash differs, the change
runs through the normal hold-off and drain. ``HASH_PENDING`` reads 1 until
the core acknowledges the replayed hash, also when the hash does not
change.

2.5 Minimum reset lengths
-------------------------

A reset must be held until, with it still asserted, every register of its
own domain has been reset, the other domain has seen it and idled every
handshake, and its own domain has seen those handshakes idle through their
synchronizers. Release then starts from one defined state, whatever cycle
of a transfer between the clocks the reset met. Each count below is of
rising edges after the reset is asserted, and since the reset is
asynchronous to both clocks, N edges take at most N periods. The two
asynchronous stages of a synchronizer take no edge at assertion.

The chains are listed in the following table, with their edges and the
time they take at worst.

=============== ================================================================ =========
Reset           Chain                                                            Time (ns)
=============== ================================================================ =========
``rst_core_n``  own domain: reset station, partition register and partition      4.70
                logic (3 core edges), and the crossing logic's three reset
                registers and the logic behind them (4 core edges)
``rst_core_n``  requests: APB copy through two plain stages and the APB logic    33.5
                that idles its requests (3 APB edges, 30.0), then the core
                request synchronizers and edge detectors (3 core edges, 3.53)
``rst_core_n``  acknowledges: the crossing logic idles the core acknowledges     34.7
                and completion toggles (4 core edges, 4.70), then the APB
                synchronizers and the registers that act on them (3 APB
                edges, 30.0)
``rst_apb_n``   own domain: APB station and APB registers (2 APB edges)          20.0
``rst_apb_n``   requests: APB station and registers idle the requests (2 APB     23.5
                edges, 20.0), then the core request synchronizers and edge
                detectors (3 core edges, 3.53)
``rst_apb_n``   acknowledges: requests idle (2 APB edges), the core              40.0
                acknowledges follow them within 3 core edges, inside the next
                APB period, then the APB acknowledge synchronizers (2 APB
                edges), 4 APB edges in all
``rst_apb_n``   front end: core copy through two plain stages, the register      4.70
                that drives ``cf_apb_rst``, and the hold-off logic (4 core
                edges)
=============== ================================================================ =========

The minimum length is 40 ns for each reset, four APB periods or 34 core
periods (Interlaken-WPQ interface specification, section 5.3). Every
``rst_core_n`` chain ends within 34.7 ns, which leaves 5.3 ns of margin.
The acknowledge chain of ``rst_apb_n`` can end at exactly 40.0 ns, and its
margin lies in the release. The APB reset synchronizer's two stages and the
APB station keep the APB logic in reset for three more APB edges, at least
20 ns, while the acknowledge synchronizers, which have no reset, run on.
Asserting both together needs no more. A further register on the APB side
of a ``rst_core_n`` chain costs 10 ns and would need the minimum raised to
50 ns.

3 Top ports
===========

The top ports, their widths and their behaviour are given in the
Interlaken-WPQ interface specification, section 2. Host ports and
completions are on the west edge, media ports on the east edge, APB, flush
sideband, clocks and resets on the north edge, and scan on the south edge.

The port budgets of the ``func`` mode, and the time they leave inside the
block after the 35 ps setup uncertainty, are listed in the following table.
Budgets count from the mean clock arrival at the port registers. Every port
is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 4 fF.

============================================ ====================== ===========================
Ports                                        Budget outside         Left inside (ps)
============================================ ====================== ===========================
``host_wr_*`` inputs                         470 ps input           671
``host_wr_ready``, ``host_cpl_*``            470 ps output          671
``media_wr_*`` outputs                       640 ps output          501
``media_wr_ready``                           590 ps input           551
``flush_req``, ``flush_done``                530 ps input, output   611
``apb_*``                                    4.5 ns on ``clk_apb``  5,465
============================================ ====================== ===========================

The requirements give no budget for ``flush_done``, so it takes the
sideband's 530 ps. The 551 ps left behind ``media_wr_ready`` feeds clock-gate
enables only (section 7.1).

The mean clock arrival that the budgets count from is taken over the
registers of the level whose constraints are read, as sign-off takes it: at
the top, over the top's own registers, since sign-off reads each partition
as a block and leaves its registers out. The top's port registers are all
among them (section 7.1), and the partitions' registers are the ports of no
budget, so that mean is the reference that the budgets mean. Flat timing
reads the same constraints on the flat netlist, where every partition
register would join the mean, so it narrows the mean to the top's own
registers too. Before it did, the two analyses of one path differed: on
``host_wr_addr[7]`` to ``g_host[0].u_host.hs_addr[7]_reg`` at FF, the top's
sign-off chose ``g_media[1].u_media.write_pointer[1]_reg`` as the input
delay's reference, with its early clock at 256.65 ps, and flat timing chose
a bank register, ``u_bank2/entry_addr[1192]_reg``, at 248.51 ps; clock
arrival at the capture pin (305.90 ps), uncertainty, hold time and every
data arc were the same, so the flat hold slack was 8.1 ps thinner (+0.09 ps
against +8.23 ps on the flow's own extraction of run 20). With the
narrowed mean both read +8.23 ps there.

4 Data flow and pipeline
========================

4.1 Latency
-----------

A line's first beat passes the stages of the following table on an idle
queue with a ready channel. A stage listed in cycle c is the register that
captures the beat or line at the end of cycle c. Cycle 0 is the first beat's
handshake at the host port, and the second beat's handshake is in cycle 1.

===== ========= ===========================================================================
Cycle Level     Stage
===== ========= ===========================================================================
0     top       host station captures the first beat
1     front end input buffer captures the first beat (the station captures the second)
2     front end input buffer captures the second beat
3     front end hash, per-bank arbitration with entry credit, crossbar register (order point)
4     bank      input register
5     bank      match against every entry, merge-or-allocate decision, table update
6     bank      macro write of beat 0
7     bank      macro write of beat 1, open flag cleared
8     bank      drain pick, macro read issued
9     bank      read data into the drain register, entry freed, successor unblocked
10    front end per-bank drain buffer
11    front end 2:1 merge onto the media port, output register
12    top       media station
13    top       ``media_wr_valid`` high with ``media_wr_ready``, handshake
===== ========= ===========================================================================

The media handshake is 13 cycles after the first beat's handshake, which
leaves 2 of the 15 cycles that the flush hold-up budget allows. The
completion is loaded into the front end's ``hs_cpl`` register at the same
edge as the crossbar register (end of cycle 3), which always passes the
beat to the bank in the next cycle, and into the host station's register at
the end of cycle 4, so ``host_cpl_valid`` is high in cycle 5, 4 cycles after
the second beat's handshake. The testbench measures both figures.

4.2 Credit loops
----------------

Every boundary between levels is registered on both sides, so every credit
returns after a round trip of several cycles, and every pool must hold at
least its loop in cycles times its rate. The rates are those of the
sustained workload, in which each of the four ports sends one beat a cycle
to its own bank. Each bank then takes 0.5 line a cycle and each media port
one line a cycle. The loops and depths are listed in the following table.

================================= ===================================================== ====== ============== ========= =========
Pool                              Loop                                                  Cycles Rate           Needed    Chosen
================================= ===================================================== ====== ============== ========= =========
front-end input buffer, per port  station send, buffer write, slot freed at the         5      1 beat/cycle   5 beats   6 beats
                                  crossbar, ``hs_credit``, station counter, and one
                                  cycle waiting for the second beat
bank entries, per (bank, source)  crossbar send (3) to ``cr_free`` seen and reused by   8      0.5 line/cycle 4 entries 16 entries
                                  the crossbar (11)
front-end drain buffer, per bank  pick (8) to ``dr_credit`` seen by the bank and        5      0.5 line/cycle 3 lines   3 lines
                                  reused in a pick (13)
media station, per port           merge send (11) to ``ms_credit`` from the live        4      1 line/cycle   4 lines   4 lines
                                  ready, reused by the merge (15)
================================= ===================================================== ====== ============== ========= =========

The chosen depths are ``FE_INPUT_BEATS``, ``ENTRIES_PER_SOURCE``,
``FE_DRAIN_LINES`` and ``MEDIA_STATION_LINES`` in ``wpq_pkg``. The media
station has no spare line. With a registered ready its loop would be 5
cycles, which is why the station runs from the live pin (section 7.1). At
8 entries per source the bank pool still holds twice its loop. The drain
buffer covers 0.5 line a cycle per bank. A single bank draining alone at a
full line a cycle would need 5 lines, which the stated workload never asks
for.

At two lines in and two out per cycle, 2 x 64 bytes x 850 MHz = 108.8 GB/s
each way.

4.3 Partition boundaries
------------------------

Every signal that crosses a partition pin leaves a register on one side and
enters a register on the other, and flow control between levels uses
credits, so no combinational path crosses a partition pin. A path between
two partitions gets 40% of the period (470 ps) on each side and 20%
(235 ps) for the top's route. The partition constraints therefore set
706 ps of input and output delay on ``clk_core``, and flat timing is the
judge.

5 Front end
===========

5.1 Hash
--------

The bank index of a line is two bits, ``{a[0], h}`` for line address ``a``.
The upper bit is the media channel and is address bit 0 in every mode,
because each media port feeds one DDR5 channel controller and a line must
reach the channel that owns it. The lower bit is ``a[1]`` with ``HASH_SEL``
= 0, or the XOR of the odd address bits ``a[1]`` to ``a[31]`` with
``HASH_SEL`` = 1. Banks 0 and 1 drain to media port 0, banks 2 and 3 to
media port 1. The hash in force when a first beat is sent is the one used.

5.2 Crossbar and entry credits
------------------------------

Each port's beats enter an input buffer of ``FE_INPUT_BEATS`` beats. A first
beat at the head is sent only when its second beat is held behind it and
the target (bank, source) has an entry credit. Each bank's write port is
arbitrated per beat, round robin over the ports whose head beat targets it.
A port's second beat follows its first to the same bank, possibly with
other ports' beats between them, so an entry is open for a few cycles
whatever the host does between beats.

Entry credits start at ``ENTRIES_PER_SOURCE`` for each of the 16
(bank, source) pairs. A first beat takes one. The bank returns one on
``cr_free`` when an entry is freed and one on ``cr_merge`` when a write
merges, on separate wires because both can happen for one source in one
cycle. A bank therefore never lacks a free entry for a beat it receives.

5.3 Drain merge
---------------

Each bank drains into its own drain buffer of ``FE_DRAIN_LINES`` lines, and
the bank picks a line only with a drain credit. Each media port takes one
line a cycle from its two banks, round robin, into its output register, on
``MEDIA_STATION_LINES`` credits from its media station. Writes to one line
always share one bank, one drain buffer and one media port, so their order
is kept from the bank to the media port.

5.4 Hold-off and flush
----------------------

Hold-off has three causes, each with its own request in the front end:

* sideband flush, set while the registered ``flush_req`` is high
* APB flush, set by ``cf_flush_req`` and cleared when it completes
* hash change, set by ``cf_hash_req`` and cleared when the new hash is in
  force.

``hs_hold`` is high while any cause is set, and each cause clears only its
own request, so a hash change can never release a flush. The host stations
apply ``hs_hold`` at any beat, also between the two beats of a line. For the
sideband cause they also take the flush station's register directly, so
``host_wr_ready`` falls one edge after ``flush_req`` is sampled high, and at
most two beats per port are accepted after ``flush_req`` rises.

A lone first beat, whose second beat was not accepted before the hold-off,
stays in the input buffer. It is left out of every empty condition
(``flush_done``, the hash switch and ``QUEUE_EMPTY``) and is not completed.
Its second beat is accepted after the release, and it is hashed when it is
sent.

A cause completes after 5 consecutive cycles in which its hold-off is in
force and every empty flag is set (``bk_empty`` of each bank, ``st_empty``,
the front end's own buffers and registers). ``bk_empty`` and ``st_empty``
are registered at the front end's pins. The host stations stop one cycle
after ``hs_hold`` is set, and a beat taken at that edge reaches the
registered ``st_empty`` two cycles later. A beat or line passing into a bank
is missed by the registered flags for two cycles. Five cycles cover both
with one to spare.

``fe_empty``, which feeds ``STATUS.QUEUE_EMPTY``, is set by the same rule,
after every empty flag has been set for 5 consecutive cycles, so a beat or
line passing into a bank never reads as an empty queue. It passes the
crossing logic's ``queue_empty`` register and a two-stage synchronizer on
``clk_apb``, from which ``STATUS`` is read without a further register. After
the media handshake of the last line, the media station's empty flag, the
flush station's ``st_empty`` and the front end's input register take 3 core
edges, the window 5 and the crossing register 1, 10.6 ns in all. The
synchronizer adds 2 APB edges (20 ns), so ``QUEUE_EMPTY`` is at most 31 ns
late. ``fe_empty`` and its window reset full, so the bit reads 1 through a
core reset and after it.

``flush_done`` is recomputed every cycle as the registered ``flush_req``
with its cause complete, so it can never stay high over a released
hold-off. It falls at most 3 cycles after ``flush_req`` is first sampled low
(flush station, front-end input register, ``fl_done`` register, top output
register). A hash change requested while ``flush_req`` is high waits until
it falls. A hash request whose value equals the hash in force is
acknowledged at once. When a hash change completes, the new hash is loaded
while everything is empty, ``cf_hash_ack`` is pulsed and the cause is
released. ``cf_apb_rst`` clears the APB flush and hash change causes.

6 Bank
======

6.1 Tables and macros
---------------------

A bank holds ``4 x ENTRIES_PER_SOURCE`` entries indexed by source and slot,
and the entry index is the macro address (64 words at 16 entries per
source). Each source's entries form a FIFO in allocation order. The fields of
each entry are flops, listed in the following table.

=============== ===== ===================================================
Field           Bits  Meaning
=============== ===== ===================================================
line address    32    the line held
valid           1     entry in use
state           1     pending or draining
youngest        1     the newest resident write of its line
successor       6+1   index of the write linked behind it, and its valid
blocked         1     an older write of the line is still resident
open            1     a beat of the entry is still to be written
=============== ===== ===================================================

The line data and mask are in nine macros, listed in the following table.

================== ================================================================
Macro              Contents
================== ================================================================
data macro k (0-7) bytes 4k to 4k+3 of the lower half in bits 31:0, the same bytes
                   of the upper half in bits 63:32
mask macro         the line's 64 byte-valid bits
================== ================================================================

Each beat writes a 32-bit half of all nine macros, with the bit mask
expanded from its byte enables, so every macro input is fed from a fixed
slice of the beat. A first beat that allocates writes all 64 mask bits, its
own 32 from ``wr_be`` and the other 32 cleared. A drain reads all nine
macros at one address, and the drained mask becomes ``media_wr_mask``. Eight
data macros of 64 x 64 bits hold 4 KiB, exactly 64 lines.

6.2 Match and merge-or-allocate
-------------------------------

In the match cycle a first beat's address is compared with every valid
entry, and the decision and the table update are made in the same cycle, so
back-to-back writes to one line from two hosts see each other. At most one
pending entry of a line has the youngest flag. With the ECO of section 12,
an entry that refused a merge in its pick cycle keeps the flag through its
drain cycle, beside the entry that the refused write took. The match
ignores it there, because a draining entry neither merges nor links. The
outcomes are listed in the following table.

========================================= =====================================================
Youngest entry of the line                Action
========================================= =====================================================
same source, pending                      merge, set its open flag, pulse ``cr_merge``
other source, pending                     allocate at own tail, blocked, linked as its
                                          successor, take the youngest flag
any source, draining                      allocate unblocked, take the youngest flag
none                                      allocate unblocked and youngest
========================================= =====================================================

A new entry is open. The second beat writes the entry recorded for its
source in the match cycle of its first beat, and clears the open flag. The
incoming address fans out to all 64 comparators next to the macros' write
ports, which makes this cycle the bank's critical path.

6.3 Drain pick and successor
----------------------------

A source's head is picked when it is valid, pending, not open and not
blocked, and a drain credit is free, round robin over the four sources. The
pick drives ``raddr_in`` and ``ren_in``. The picked entry is draining in the
next cycle while its read data is captured, and is freed at the end of that
cycle with ``cr_free`` for its source. Its successor, read from the entry in
that cycle, is unblocked at the same time, so a successor linked in the pick
cycle itself is not missed. A write that finds its line's youngest entry
draining links behind it unblocked, because both lines then follow one
in-order path to the media port. Arrival order at the bank is total, so the
blocking relation has no cycle and heads cannot deadlock.

6.4 Open flag at one edge
-------------------------

Where a merge sets an entry's open flag at the edge at which an earlier
second beat clears it, the set wins. If the clear won, a merge matched one
cycle before the pick would also lose its bytes, outside the window that the
ECO closes.

6.5 Erratum of the frozen release
---------------------------------

The match reads registered state only. A write from source ``s`` matched in
cycle ``t`` whose line's youngest entry is from ``s``, pending, not open and
picked for drain in the same cycle ``t`` merges into an entry whose macro
read has already issued. Its bytes never reach the media port, although its
completion is returned. A match in cycle ``t - 1`` sets the open flag, which
blocks the pick in ``t`` (section 6.4). A match in ``t + 1`` finds the entry
draining and allocates. The window is therefore exactly the one cycle ``t``,
and it exists only for a same-source rewrite of a resident line. The
Interlaken-WPQ interface specification, section 3.4, gives what software
sees. Section 12
gives the fix.

7 Top
=====

7.1 Stations
------------

Each host station is a two-entry skid buffer at the pins with registered
ready. It counts beats to mark first beats, applies the source enable at
line boundaries and the hold-off at any beat, and sends beats to the front
end on ``FE_INPUT_BEATS`` credits. It drives ``host_cpl_valid`` and
``host_cpl_tag`` from registers.

Each media station is a buffer of ``MEDIA_STATION_LINES`` lines filled by
credit from the front end, with ``media_wr_*`` from registers. Its output
register loads, and its credit returns, from the live ``media_wr_ready``
pin, because under valid/ready only the pin in the same cycle says whether
a line was taken. Advancing on a registered ready would drop a line when
ready falls or send one twice, and waiting for it would halve the rate. The
pin drives only the clock-gate enables of the station's register groups and
its credit register, so its fanout stays small within the 551 ps left
after its budget.

The flush station registers ``flush_req`` in and ``flush_done`` out. The
reset stations are described in section 2.2.

7.2 APB register block
----------------------

The APB block runs on ``clk_apb`` and holds the registers of the Interlaken-
WPQ interface specification, section 4. The state of every request lives in
the APB domain, so a status read in the first transfer after a write already
shows it. ``FLUSH_BUSY`` reads an outstanding flag that is set with the trigger
toggle and cleared in the same edge that sets ``FLUSH_DONE``, once the
completion toggle synchronized back from the core equals the trigger
toggle, so busy and done never read 0 together after a trigger. A ``FLUSH`` write while
``FLUSH_BUSY`` is set is recorded in a pending bit instead of toggling, and
on completion that flush is started, with ``FLUSH_BUSY`` set until it
completes too. ``HASH_PENDING`` is a request that differs from its
acknowledge, and a ``HASH_SEL`` write while it is set is recorded and sent
once the pending change completes.

7.3 Crossings
-------------

The crossings are listed in the following table. Every synchronizer is a
``wpq_sync`` of two stages, and every crossing is bounded at one
``clk_core`` period.

========================= ================ ============================================================
Crossing                  Direction        Scheme
========================= ================ ============================================================
``SRC_EN``, ``HASH_SEL``  APB to core      held data, qualified by a request that differs from its
                                           acknowledge
source and hash acks      core to APB      synchronized level
flush trigger             APB to core      toggle, edge detected in the core as ``cf_flush_req``
flush completion          core to APB      toggle from ``cf_flush_done``
``QUEUE_EMPTY``           core to APB      synchronized bit
reset copies              both             section 2.2
========================= ================ ============================================================

The handshakes go idle while either domain is in reset, and every edge
detector loads from its synchronized input during reset, so a release never
makes an event.

A ``SRC_EN`` write is sent in 2 APB edges (held value, then toggle). The
core's request synchronizer (2), the register that loads ``src_en`` (1), the
station's landing register (1) and its ready register (1) apply it at the
host ports in 5 core edges, 25.9 ns in all. A write that follows an earlier
one whose acknowledge has not yet returned waits 2 more APB edges, 45.9 ns
in all, within the bound of the Interlaken-WPQ interface specification,
section 3.7.

7.4 Replay
----------

After a reset of either domain the APB block replays the source enables and
the hash select into the core (sections 2.3 and 2.4). While the core is in
reset, an APB write to a core-side register is held in wait states, because
no port may accept a transfer while the logic behind it is in reset.

8 Clocks and insertion
======================

The ``clk_core`` tree starts at the north-edge port and runs a trunk down
the column of the partitions' middle pins, 2.6 um west of the die's
vertical centre line, with buffers in the north strip and in the channels.
Branches in the channels reach each partition's clock pin in that column,
and the station regions beside the front end. Clock gates are
``ICGx1_ASAP7_75t_L`` with ``SE`` on ``scan_en``. The tree builder's
subtrees at the top get no non-default rule, because a router session that
reads their routed wires again applies the rule's spacing to pin-access
wires beside the rails, which the session that drew them did not (run 16).

The insertion cap is 595 ps at SS, measured flat as the late arrival from
the port to every flop and macro clock pin, with derates and the port's
driving cell included. Its budget is listed in the following table.

============================================ ==========
Item                                         Time (ps)
============================================ ==========
top, port to partition clock pin             240
partition, clock pin to flop or macro pin    280
sum                                          520
with 5% late derate                          546
driving cell of the clock port               26
total                                        572
cap                                          595
margin                                       23
============================================ ==========

The bank and front-end trees are built to the same internal latency, so the
top balances them with little added delay. A split of 250 and 300 ps would
come to about 604 ps, over the cap.

Each macro clock pin has its own clock gate (``wpq_clock_gate``, the kit's
``ICG`` cell with ``scan_en`` on its test enable): ``wclk`` is enabled by
``write_valid`` and ``rclk`` by ``pick_valid``, so an idle queue does not
clock the register files. The 18 gates of a bank are the leaves of one
subtree, each an ``ICGx4_ASAP7_75t_L`` beside its pin, under two root
buffers, one for each part of the macro row, on the clock port's buffer.
The register tree hangs behind a buffer of its own beside the port buffer,
so that the port buffer drives only the roots' long wires and the flops are
clocked one stage later. The tree stage times every cut of the row between
the two roots on the placement and builds, of the cuts that give every
macro pin at least 48 ps of lead at FF, the one with the least lead at SS;
delay buffers ahead of the roots would then trim the lead at SS toward
70 ps while the 48 ps at FF holds. The subtree is clocked earlier
than the bank's flop mean so that the macros' 50 ps hold needs no strings of
hold buffers. At FF a write-stage
flop's clock-to-output and the short wire to a macro pin give about 28 ps.
With the 50 ps hold and the 8 ps hold uncertainty the macro clock must lead
by 30 ps for zero slack. A lead of at least 42 ps at FF leaves 12 ps, which
covers the 4 to 6 ps by which flat timing reads hold worse inside a block.
Tree delays shrink at FF while the typical-only hold figure does not, so the
offset is set at FF. ``make macro-lead`` reads the lead of every macro clock
pin on the routed bank's sign-off netlist and FF extraction, as the mean
flop arrival less the pin's arrival, each midway between its early and late
derated values, and fails below 42 ps. On the bank of run 31 the lead is
43.8 to 59.9 ps at FF (flop mean 163.1 ps), and 86.4 to 99.0 ps at SS.
The paths into the macros and their gates, from the write-stage flops and
from the drain pick to ``raddr_in``, ``ren_in`` and the read gates'
enables, lose that lead at SS from their setup and are timed with it; the
read data out of the macros gains it in setup and loses it in hold, which
the bank's ECO stage repairs on the routed wires to 10 ps.

The top times its boundary against the partitions' views. Their
clock-to-output arcs are the late-derated ones in every corner, so the
top's own early derate on them leaves hold about 5% of a partition's
clock-to-output better than flat timing reads it (about 9 ps at FF on the
front end's outputs into the media stations). The top's ECO stage reads
the partitions' arcs with an early derate of 0.95 / 1.05 for its hold
repair, so that their early arrivals are the netlists', and repairs hold
to 12 ps against the final views, which covers the stage's reroute of
every net (about 4 ps) and the hold inside a partition that reads worse
in the whole netlist than alone. Inside the partitions the tree stages repair
hold to 10 ps (5 ps on the front end, whose ECO stage repairs the rest on
the routed wires).

Each partition builds its own tree by location: clock gates are cloned
until each drives at most 32 registers within 20 um, ungated registers sit
behind a small buffer in a gate's place, and a tree with four branches a
node and equal depth reaches every group. The top's trunk runs from the
north-edge pin down the channels, taps each partition pin, and clocks the
top's registers with the partitions' latest flops.

The clock figures of the built layout, namely the flat insertion, the skew
at the port registers, the clock-pin slew against its limit of 60 ps at
typical and the macro lead, are listed in the README's targets table. The latencies that the budget above was set from are
listed in the following table.

============================================== ==========================================
Figure                                         Value
============================================== ==========================================
bank register latency, SS (sign-off)           240 ps, skew 75 ps (run 09)
partition pins at the top, SS, late            188 to 227 ps (run 10)
============================================== ==========================================

9 Floorplan
===========

The floorplan follows the data, which enters at the west edge and leaves at
the east edge. Metal 7 is vertical and is the only top signal layer above
the partitions, so west-to-east transport is done inside the partitions, and
the host and media pins can only enter beside the front-end row. The
partitions are stacked, each as wide as the core, as drawn below.

::

               north edge: clocks, resets, APB, flush sideband
     +------------------------------------------------------+
     |  north strip: APB block, crossings, reset stations   |
     +------------------------------------------------------+
     |  u_bank0  (R0)   write pins west half, drain east    |
     +------------------------------------------------------+   channels <= 12 um
     |  u_bank1  (R0)                                       |
     +---------+----------------------------------+---------+
     | host    |  u_frontend                      | media   |
     | stations|  crossbar (west)   merge (east)  | stations|
     +---------+----------------------------------+---------+
     |  u_bank2  (MX)                                       |
     +------------------------------------------------------+
     |  u_bank3  (MX)                                       |
     +------------------------------------------------------+
               south edge: scan
     west edge: host pins beside the front-end row     east edge: media pins

9.1 Pins
--------

The host interface has 4 x 347 = 1,388 pins (valid, ready, 256 data, 32
byte enables, 32 address, 12 tag, completion valid and 12 completion tag
bits per port). The media interface has 2 x 610 = 1,220 pins. The west and
east edges carry pins on metal 4 (0.048 um pitch) and metal 6 (0.064 um),
and at every other track these hold 10.4 + 7.8 = about 18 pins per um. The
front-end row must therefore be at least about 78 um tall (1,388 / 18 =
77 um), and the station regions carry those pins straight across to the
front end's west and east edges.

A bank's pins all lie on its south edge in its own frame, write side
(324 pins) in the west half of the front end's span and drain side
(619 pins) in the east half, so data crosses each bank from west to east.
``u_bank2`` and ``u_bank3`` are mirrored to face the front end. The outer
banks reach the front end on metal 7 straight over the inner banks, about
58 um unbuffered, so their pins must lie within the front end's span. Their
943 signals take 121 um of that span at every other metal 7 track. The front
end's north and south edges each receive two banks, 1,886 pins over about
150 um, which is more than metal 5 holds at every other track (10.4 per um).
The bank's pins are placed on even metal 5 tracks, and the front end takes
the second bank of each pair one track east.

9.2 Sizes
---------

The first sizes are listed in the following table. The floorplan script
snaps them to a 1.728 um block grid, a multiple of the site width and of
the metal 3 to metal 7 pitches, so that block pins land on the top's tracks.

==================== ================ ============ ================= ==================================
Region               First size (um)  Target       Placed size (um)  Utilization, placed (runs 02 to 04)
==================== ================ ============ ================= ==================================
bank, each           240 x 40         54%          260.9 x 36.3      54.9%
front end            150 x 80         52%          172.8 x 108.9     51.7%
host station region  45 x 80          ..           41.5 x 108.9 + ch 42%
media station region 45 x 80          ..           46.7 x 108.9 + ch 45%
north strip          240 x 12         ..           260.9 x 8.6       ..
channel              8                <= 12        8.64              ..
die                  240 x 292        ratio 1.2    267.8 x 312.8     ratio 1.17
==================== ================ ============ ================= ==================================

The width is 45 + 150 + 45 = 240 um. The height is four banks (160 um), the
front-end row (80 um), five channels of 8 um (40 um) and the north strip
(12 um), 292 um in all, 1.22 times the width. A channel of 8 um holds the
clock branch buffers, under the 12 um limit.

In a bank the nine macros (8.36 x 28 um each, 2,107 um2 together) stand in
one row along the far edge, pins facing west, with pin channels between
them. The entry flops and the compare array lie beside the macros' write
side. At 54% with the macros counted, 240 x 40 um leaves 3,077 um2 for
cells, of which the registers take 1,505 um2.

The front end at 52% of 150 x 80 um leaves 6,240 um2 for cells, less than
the 6,542 um2 that its registers alone take (section 1.1). Its row will
therefore grow once the first synthesis is counted. With its muxes and
buffers it is estimated at about 8,300 um2 of cells, which needs about
16,000 um2, for example 166 x 96 um in a die of about
256 x 292 um with banks of 256 x 36 um. The first synthesis gave the front end
9,470 um2 of cells after scan, so its row was set to 172.8 x 108.9 um for
52%, and the core to 260.9 um wide. The banks came out smaller than
estimated (2,635 um2 of cells), at 36.3 um tall for 54%. The outline is
fixed at RTL freeze from the measured cells. The station regions also take
the channel rows beside the front end.

The RTL is frozen at commit ``9f19cde``. No run of the first full pass
called for an RTL change: the bank and the front end sign off with every
check, and the top passes every check but its drop analysis and its mutant
draw, both listed tool limitations (run 15). The one miss of the project's
own checks, 0.1 ps of flat hold on a front-end-to-media path, lies in the
top's hold repair, not in the RTL. The outline stays as placed, with
the following utilization at freeze (cells, taps and macros over the core,
fill excluded).

========================= ============ ======================================
Partition                 Floorplan    Measured at freeze
========================= ============ ======================================
``wpq_bank``              54%          61.1% routed (run 09)
``wpq_frontend``          52%          62.6% routed (run 12)
========================= ============ ======================================

10 Power
========

Each partition has metal 1 and 2 rails, metal 5 vertical and metal 6
horizontal straps, metal 5 straps over every macro to its metal 4 supply
pins, and its supply pins on metal 6. The top has its own rails in its
regions, metal 7 vertical straps over everything joined to the partitions'
metal 6 pins, and metal 8 and 9 meshes fed at bump positions on metal 9,
which are given to sign-off as the power sources. Signals stay on metal 1
to 6 in the partitions and metal 1 to 7 at the top.

The front end's metal 6 straps are 0.288 um wide in pairs every 5.4 um. In
the bank the metal 6 pairs stand over the macro row only, at the same pitch
and 0.544 um wide, the widest width that the layer's rules allow. The
register files draw most of the bank's power, and each one's current runs
along these straps to the nearest metal 7 pair of the top, up to 10 um
away. The flow gives the strip of pin-side logic below the row no metal 6
pair of its own, since its wires run mostly horizontally there. The grid
generator adds one pair in the strip beneath the macros, in four pieces,
and west of them the strip's metal 5 straps carry its current up to the
first pair over the macros.

The top's metal 7 straps are 0.544 um wide in pairs every 20.736 um,
placed clear of the bank pin columns, with one more pair near each end of
the core so that the rails of the station regions are fed from both sides.
One more pair, its straps 0.2 um apart, straddles the die's vertical centre
line, because the sign-off drop analysis draws each partition's power at
the partition's centre. The partitions' clock, reset and scan pins and the
clock trunk stand 2.6 um west of it. Metal 8 and 9 carry no signals: their
straps are 2.0 um wide, the layers' greatest width, at the 1.0 um spacing
that the rules give wide metal, a pair every 6 um on each. With each
partition's load where its cells and macros draw it, two thirds of the
top's drop lie below metal 9, mostly in the metal 7 straps and the
partitions' metal 6 straps, and the spread from the bumps is the rest
(run 20's layout, run 21). Every
via array above metal 5 has a cut pitch, since
pdngen's default arrays break the V6 spacing rule.

A partition's abstract blocks each of its routing layers over the whole
block, the band between core and edge included, where the partition's own
router runs pin-access wires, except for a window around each signal pin on
that layer through which the top reaches the pin from outside. The top puts
the same obstruction on metal 6 over each partition as a routing
obstruction of its own.

The static drop limit of 3% per rail is split as listed in the following
table, since the drops of the levels add.

============== ============ ========================================
Level          Drop limit   Note
============== ============ ========================================
partition      1.0%         inside a bank or the front end
top            2.0%         bumps to the partition supply pins
total          3.0%         per rail
============== ============ ========================================

Each macro is counted at its Liberty power in the workload run plus
1.5 mW, as the specification's limits add. With the macro clock gates
(section 8) a register file draws 4.8 mW in the workload run, 3.3 mW of
it from Liberty, and the nine of a bank 43.5 mW of its 53.2 mW (run 31);
an idle queue does not clock them. The bump positions and the measured
drops are listed in the following table.

============================== ===========================================
Figure                         Value
============================== ===========================================
bump positions on metal 9      taken from the flow, kept in the top's
                               sign-off configuration
drop, bank                     0.74% (run 31)
drop, front end                0.35% (run 31)
drop, top, sign-off            1.38% VDD, 1.47% VSS (run 31, the
                               partitions' power at one point per strap)
drop, top, drawn load          1.39% VDD, 1.32% VSS (``make top-ir``, each
                               instance's power where it stands, run 31)
============================== ===========================================

11 Scan
=======

Every flop is scanned except the asynchronous stages of the reset
synchronizers, which have no scan twin. The flops are swapped to ``SDFH``
cells and stitched by location with the project's own OpenROAD script,
since the flow's scan insertion fails on ASAP7. ``SDFHx1`` has only an
inverted output, so chains invert. Chains stay within one clock domain and
one level, and no chain ends on a synchronizer's first stage. Each partition's
chains leave through its own ``scan_in`` and ``scan_out`` pins, which stand
in its RTL with ``scan_out`` tied low. Scan pins are on the south edge.

The 12 chains and their top ports are listed in the following table.

=================== ========== ============ ========================= =====================
Chains              Clock      Top bits     Register bits (derived)   Stitched (run 04)
=================== ========== ============ ========================= =====================
each bank           clk_core   ``2b+1:2b``  about 2,065 per chain     2,141 per chain
``u_frontend``      clk_core   9:8          about 8,974 per chain     9,032 and 9,033
top, core           clk_core   10           about 7,650               9,027
top, APB            clk_apb    11           about 100                 31
=================== ========== ============ ========================= =====================

The unscanned flops are the two stages of each reset synchronizer:
``rst_core_n`` (the core's own, and one each for the host and media
stations, which gate the handshake outputs at once), and ``rst_apb_n``,
eight flops in all. The copies of each reset in the other domain are plain
``wpq_sync`` stages and are scanned. ``make scan-shift`` shifts a pattern
through every chain of the flat placed netlist. The
plain stages after the reset synchronizers and every ``wpq_sync`` are
scanned. In ``shift`` mode both clocks run at 10 ns, so the longest chain
takes about 90 us to load.

12 ECO
======

12.1 Rule
---------

After sign-off the erratum of section 6.5 is fixed by an ECO. A first beat
whose line's youngest entry is from its own source, pending and picked for
drain in the same cycle does not merge. It allocates an entry at its own
source's tail instead, unblocked, with no successor link from the picked
entry, and takes the youngest flag. Every other outcome of section 6.2 is
unchanged, and so is a write from another source that meets the pick, which
is linked as the picked entry's successor (section 6.3).

The new entry is behind the picked entry in its source's FIFO, and the
picked entry is that source's head. The new entry can therefore be picked
only after the picked entry is freed at the end of its drain cycle, and its
own open flag holds it until its second beat has been written. Counted as
in section 4.1 from the picked line's first beat, a refused write whose
first beat followed 3 cycles later is matched in cycle 8, the picked entry
drains in cycle 9, and the new entry is picked in cycle 11 and reaches the
media port in cycle 16. The source's order is the link that the
requirements ask for. Both lines pass through one bank, one drain buffer
and one media port, so their order is kept to the media port. A write from
another source matched in the drain cycle finds the new entry as the
youngest pending entry and is linked behind it. The refused write keeps the
entry credit that it took, which returns on ``cr_free`` when the new entry
drains.

A successor link from the picked entry was rejected. It would change the
link logic of all 64 entries and needs a per-entry pick flag that the
routed netlist does not keep, and a new entry left blocked with no link
behind it would stop its source for good (Interlaken-WPQ design review,
section 1, ECO-1).

12.2 RTL change
---------------

The change sits on the bank's one-cycle match path beside the macros. Each
entry's merge hit is cleared when that entry is picked in the same cycle,
before the hits are combined into the merge decision. Every consumer of the
decision then sees the refusal: ``cr_merge``, ``write_alloc``, the entry
written by the beat and recorded as the source's current entry, the new
entry's valid flag and the tail pointer. The entry logic is unchanged, so
the picked entry still sets its own open flag and keeps its youngest flag
for its drain cycle (section 6.2). A missed consumer returns a credit that
is still held, leaves the previous occupant's mask bits in the new entry,
or sends the second beat to the freed entry.

12.3 Layout change
------------------

The change cannot be built as a metal-only ECO. The spare group placed
beside ``write_alloc_reg`` (four XNOR2, two NAND3, two NOR2 and two NAND2)
is too small for a compare of the 6-bit entry index with the pick, the
merge decision of each source exists in the routed netlist only as several
partial nets of both polarities, and those nets are driven from up to 79 um
away from the spares (Interlaken-WPQ design review, section 1, ECO-2 and
ECO-3). The ECO is therefore a placement ECO of the resynthesized bank
logic. The patched RTL is synthesized again, the new netlist is placed into
the frozen routed bank database with only new and resized cells moved, and
the changed nets are routed again. The outline, pins, macros, power grid
and clock tree stay as they are. The bank also keeps its port budgets, so
the front-end and top databases are reused as they are, and the insertion
cap still holds.

The timing reserve is judged on the routed database with extracted
parasitics, as the setup slack through every net that the refusal gates,
which reach ``write_address``, ``current_entry``, the entry valid flags,
``tail_index``, ``cr_merge`` and ``write_alloc``, with the arrival of the
pick flags that gate them included. The 291 ps of run 02 was read at
placement on ``write_alloc_reg`` and ``cr_merge`` only. The review of the
ECO plan read about 164 ps on the worst of those nets at frozen sign-off,
less than the 165 ps that the cheapest gating needs (Interlaken-WPQ design
review, section 1, ECO-3).

12.4 Tests and sign-off
-----------------------

The RTL and test changes are patches in ``eco/``, which make applies to
copies of ``rtl/`` and ``tb/``. The ECO has its own sign-off configurations
of the bank and the top, with the frozen design's limits and a ``[frozen]``
table that compares the ECO layout with the frozen database. The frozen
testbench places no same-source rewrite of a line where a drain pick can
meet it, and tests merges only with the media ports held not ready and the
bank's drain path full. The ECO's patch lifts that restriction and adds the
run ``pick_cycle``, the directed case of section 12.1 from every port to
every bank, with the second write's first beat 2, 3 and 4 cycles after the
first write's. It fails on the frozen design and passes on the ECO. The
sign-off design check allows twelve bench runs, so ``pick_cycle`` stands in
the ECO configurations as a further bench, and ``make eco-bench`` also runs
it on its own. The walk of linked entries (``link_walk``) runs inside the
ECO bench's ``merge_full`` run, since a release counts only the twelve
runs.

The ECO's own targets bound the size of the change and protect the match
path. At most 800 cells are added and 500 removed, and no cell of the
frozen bank moves unless the repair resized it, at most 10 such cells.
Setup at SS and hold at
FF stay at least 0 ps at every register that the refusal gates
(``write_alloc``, ``cr_merge``, ``current_entry``, ``tail_index``, the macro
write address and each entry's valid, youngest and blocked flags), on the
routed database with extracted parasitics (``make eco-merge-timing``). The
bank's sign-off configuration of the ECO holds the cell counts as goals and
lists the removed cells of the old merge logic and the moved resized cells
as the only exceptions to its unchanged placement.

Each routing session of the ECO takes up every signal wire and routes all
nets again from the global route's guides, as the frozen ECO stage does,
while placement, clock tree and power grid stay. A session that routed
only the patch's nets among the wires of an earlier session stopped on a
scan enable pin without an access point, and routing that net again left
1,891 router markers (run 18).

The ECO bank's abstract must equal the frozen one, which the build compares
before the top uses it. The top's routed database is then reused as it
stands, and only its GDS is merged again with the ECO bank's layout. The
top's sign-off configuration of the ECO keeps ports, netlist, clock tree,
placement, pins and every wiring layer of the frozen top, reads the ECO
bank's timing views and sign-off report, and runs with the ECO's RTL and
bench. ``make signoff`` builds and signs off the ECO after the frozen
design, with the same project checks on the ECO's levels.

The ECO figures are listed in the following table.

============================================== ===================================
Figure                                         Value
============================================== ===================================
bench on the ECO RTL, twelve runs              pass; 108.84 GB/s in and out,
                                               idle latency 13 cycles
``pick_cycle`` on the ECO RTL                  pass
``pick_cycle`` on the frozen RTL               fails as expected (second write
                                               lost at the offset of 3 cycles)
pipeline model, ECO rule                       no error (4,350,337 states)
``link_walk`` in ``merge_full``, ECO RTL       pass; fails on mutant 24 of the
                                               top's draw (run 20)
setup slack of the gated registers, frozen, SS +123.6 ps (runs 21 and 22)
setup slack of the gated registers, ECO, SS    +55.2 ps (runs 21 and 22)
hold slack of the gated registers, FF          +25.7 ps frozen, +25.6 ps ECO
                                               (runs 21 and 22)
cells added, removed, resized, moved           540, 311, 26, 1 (runs 21 and 22)
nets with changed connections, rerouted        1,122, 13,973 by sign-off's count
                                               (runs 21 and 22)
============================================== ===================================

13 Verification
===============

The specification, a Python reference model and two Murphi models come
before the RTL. The reference model (``model/``) is cycle-based, holds the
bank's tables and the timed stages around them, and can run with or without
the erratum. The models are listed in the following table. ``make model``
runs the Murphi models outside CI.

=================== ==================================================== ==================================
Model               Size and scope                                       Checks
=================== ==================================================== ==================================
message model       two sources, one bank, two lines, two entries per    ownership, data, order, deadlock,
                    source, messages between levels                      unexpected messages
pipeline model      the bank's match, write and drain stages cycle by    data, order, deadlock, erratum
                    cycle, with all tables and only the stated stalls    expected as a counterexample
                    and bypasses
=================== ==================================================== ==================================

Each counterexample becomes a bench test. The results of the models are
listed in the following table.

=================== ==================================================================
Model               Result
=================== ==================================================================
message model       no error, 16,581,715 states in 166 s on 4 threads
pipeline model      no error with the ECO rule, 4,350,337 states in 49 s on 4 threads.
                    The erratum invariant fails with the frozen rule, and with the
                    open flag's clear given priority.
=================== ==================================================================

What the models leave out is listed in the Interlaken-WPQ models, section 7.2.

The testbench is self-checking and written from the Interlaken-WPQ
interface specification. Its runs are listed in the following table. The
twelve runs of the frozen design take under 40 s together. ``pick_cycle`` is
added by the ECO's test patch and runs on the ECO configurations only
(section 12.4).

=================== ===================================================================
Run                 Purpose
=================== ===================================================================
``workload``        sustained four-source stream with no bank collision, prints
                    ``FIGURE host_gbps`` and ``FIGURE media_gbps`` (at least 108.8),
                    activity for power
``media_ready``     media ready high for long stretches, then toggling
``idle_latency``    prints ``FIGURE idle_latency_cycles`` (at most 15)
``random``          random traffic against the reference model, pauses between beats
``merge_full``      merges and credit starvation with the media ports held not ready
``flush``           sideband and APB flush in traffic, pauses between beats
``hash_srcen``      hash changes against flushes, source enables
``apb``             register map, status in the first transfer after each write
``reset_core``      core reset alone in mid-traffic, access in the first cycle after
``reset_apb``       APB reset alone in mid-traffic, access in the first cycle after
``reset_min``       both resets at 40 ns, alone and together, in each cycle of a
                    transfer between the clocks
``open_edge``       a merge that sets the open flag at the edge of a second beat's clear
``pick_cycle``      a same-port rewrite matched in its line's pick cycle, from every
                    port to every bank (ECO only)
=================== ===================================================================

The checks run in the following places.

=========================================================== ===========================
Check                                                       Where
=========================================================== ===========================
``signoff run --only lock,design,bench``                    CI, on every landing
mutants, and coverage from RTL freeze on                    CI
flow through global placement of ``wpq_bank``               CI
``signoff run --early`` on every level                      CI
floorplan and scan settings against their targets           CI
Murphi models                                               ``make model``
every level to GDS, and sign-off of each                    ``make signoff``
flat timing, insertion, scan shift, four-state reset        ``make signoff``
=========================================================== ===========================

The floorplan and scan check covers utilization, keep-outs, pin sides, macro
orientation, chains and routing layers. ``make model`` and ``make signoff``
run outside CI.

14 Speed grade 1.0 GHz
======================

14.1 Scope
----------

The 1.0 GHz grade is the shipping function, the frozen RTL with the ECO's
patch (section 12), implemented again at a core clock of 1.0 GHz. It drops
in for the 850 MHz top: the top's outline, its pins on the same sides in
the same order, the partitions' outlines, the instance names, clocks
(``clk_core``, ``clk_apb``), modes (``func``, ``shift``) and port prefixes
stay as they are, so chip integration swaps views and nothing else. Its
levels are ``wpq_bank_1ghz``, ``wpq_frontend_1ghz`` and ``wpq_top_1ghz``.
The RTL, the testbench and the ECO's bench patch are those of release 1.1;
the grade is met by the implementation alone.

14.2 Clocks and budgets
-----------------------

============================================ ===================== =====================
Figure                                       850 MHz               1.0 GHz
============================================ ===================== =====================
``clk_core`` period, ``func``                1.176 ns              1.0 ns
``clk_apb`` period, ``func``                 10 ns                 10 ns
both periods, ``shift``                      10 ns                 10 ns
setup and hold uncertainty                   35 ps, 8 ps           35 ps, 8 ps
top port budgets                             section 3             section 3, the same
partition port budgets                       706 ps                600 ps
reset and crossing path limits               1.176 ns              1.0 ns
insertion cap, flat, late at SS              595 ps                595 ps
============================================ ===================== =====================

The top's port budgets are the time that the chip spends outside the
block, in the neighbouring controllers and the chip's own wires, which do
not change with the block's core clock. They therefore stay in ns, as the
specification's limits give them, and the time left inside the top is
176 ps less than at 850 MHz on every port (host paths 530 ps of the
period). The partitions' budgets are a split of the core period (40% for
the other partition and 20% for the top's route, section 4.3), so they
scale with it: 600 ps at 1.0 GHz. The grade's constraints are written from
the 850 MHz ones with those times changed and nothing else
(``flow/grade_sdc.py``).

A path from a top port straight to a partition pin, with no register of
the top between them, meets both budgets. The scan inputs in ``func``
mode are such paths: timed as host pins (470 ps outside the top) into a
partition that assumes 600 ps outside itself, they leave the top's wires
and buffers 130 ps (236 ps at 850 MHz). This was the top's worst path at
placement (+20.3 ps, run 23).

The workload runs at 1.0 ns: two lines in and two out per cycle give
128.0 GB/s at both interfaces, and the idle latency stays 13 cycles
(limit 15).

14.3 Threshold voltages
-----------------------

Flops and clock cells stay LVT. Synthesis maps the logic with LVT and SLVT
views both loaded, and at a 1.0 ns target it maps as at 1.176 ns: ABC's
worst cone is 570 to 576 ps, below either target (run 23). SLVT then goes
where a setup path needs it after the tree and on the routed wires: the
repairs of the tree stage, the global route and the ECO stage swap a
cell's threshold voltage in place before sizing or buffering, and only on
failing paths, since an SLVT cell leaks about ten times as much as its
LVT twin (INVx1 and NAND2x1 at TT). SLVT stays at most 32% of the cells.

The grade's front end and top route every signal net again after their
ECO stage's repair, and that reroute can take back the repair's margin
(the front end's went from +30.1 ps to -9.2 ps at SS). A last stage on the
rerouted wires, before the finish stage, therefore swaps each LVT logic
cell on a path below 15 ps of setup slack at SS to its SLVT twin, which has
the same layout but for the threshold implant, so that no wire moves. A
cell whose output has less than 15 ps of hold slack at FF keeps its
threshold, and flops, clock gates and clock cells stay LVT.

14.4 Clock tree
---------------

The partitions' trees are built as at 850 MHz (section 8). The bank, 256
um wide and 37 um tall, has its tree's root where its registers' count
balances, 67 um from its west end, so its east end, the drain outputs,
hangs on three trunk nets of about 80 um each. At 1.0 GHz the bar on a
port register's clock against the registers' mean is 50 ps (5% of the
period), and the first route put the east end at 56 ps. The grade's bank
gives its trunk nets above the tree's leaf level wires of the layers'
next legal width (0.12 um on metal 4 and 5, 0.16 um on metal 6), spaced as
the layers' rules space wide wires (0.072 um), which took the east end to
38.8 ps (run 24). The rule adds one class of markers to the DRC deck's
report, single V3 cuts on the wide metal 4 (V3.M4.AUX.2), which stock
blocks break too and sign-off does not judge.

14.5 Power and drop
-------------------

Macro power scales with the clock, so each register file counts 1.77 mW
in the drop analysis (1.5 mW at 850 MHz). The drop split stays 1.0% in a
partition and 2.0% at the top. The power of the workload run (sign-off's
power check, at TT) is listed in the following table: at 850 MHz from the
build with the macro clock gates (runs 27 to 29), at 1.0 GHz from
release 1.2's build without them (run 25), but for the bank, which is
built with them (runs 26 and 28).

=================================== ===================== =====================
Figure                              850 MHz (runs 27-29)  1.0 GHz (run 25)
=================================== ===================== =====================
power of the workload run, bank     53.2 mW               62.2 mW (run 26; run
                                                          25: 77.1 mW)
power of the workload run, front    34.9 mW               41.6 mW
end
power of the workload run, top      267.3 mW              372.8 mW
drop, bank                          0.67%                 0.78% (run 26; run
                                                          25: 0.94%)
drop, front end                     0.35%                 0.37%
drop, top, sign-off                 1.38% VDD, 1.48% VSS  2.00% VDD, 2.13% VSS
drop, top, each partition's load    1.39% VDD, 1.32% VSS  2.07% VDD, 1.98% VSS
where it is drawn
=================================== ===================== =====================

The grade's drop at the top is over its share (run 25): sign-off reads
2.13% on VSS at a bank's node at x = 144 um, where it puts the bank's whole
power, and ``make top-ir``, with each partition's load where it is drawn,
2.07% on VDD at the south edge under ``u_bank3``. The banks' power grew by
17%, as this section's estimate said, and the top's grid is the 850 MHz
one. The grade needs more M7 strap and via area at the place that the
analysis names; that change has not been built.

14.6 Threshold-voltage mix of the build
---------------------------------------

The grade's build (run 25) has 4.12% SLVT cells over the whole design
(bank 5.08%, front end 2.21%, top 5.90%), against 4.03% at 850 MHz (run 29) and an
allowance of 32%.
