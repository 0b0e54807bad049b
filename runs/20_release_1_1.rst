=====================================================
Run 20: release 1.1 from an empty folder, with fixes
=====================================================

1 What was run
==============

``make -j4 signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
main at commit ``722065d``, placed beside the specification's lock as the
working checkout is, with no build folder (started 06:02 UTC). Against
release 1.0 the commit changes the clock-tree stage (its cell mirroring
runs in a session of its own, section 2), ``make top-ir`` (section 4),
flat timing's reference for the port budgets (section 3) and the ECO
bench (section 5); ``rtl/`` and the frozen bench are unchanged.

The make built the three levels, the bank ECO and the top with the ECO
bank, and ran the bank's, the ECO bank's and the front end's sign-off and
their DRC draws and the checks that need no top. The front end's sign-off
run then spent over an hour in its timing audits, and the tops' runs were
ordered after it, one after the other for memory. To land in time the make
was stopped at 09:04 (its processes killed, the running sign-off steps left
to finish), and the two tops' sign-off runs were started at 09:40 with
make's own commands, side by side, as were the top's second DRC draw after
the first. A second ``make signoff`` in the same folder was set to start
once all of them had written their status; when the release landed it had
not started, since the top's second DRC draw was still running, so the
project's checks that need the tops' runs were run by hand with their make
targets (section 7). Every figure below comes from
this one folder, built once from empty.

A second clone at commit ``6adb60b`` (the same flow; ``722065d`` changes
only the drop stand-in's script) built the layouts beside it for the
comparison of section 2.

2 Repeatable front end
======================

2.1 The step that was not repeatable
------------------------------------

The clock-tree stage (``flow/cts.tcl``) was run twice on the front end's
placed database of this folder, side by side at 4 threads, with
``CTS_STEP_DIR`` set, so that the stage wrote a database after each of its
twelve steps. The databases of the first eleven steps (tree, its
legalization, macro subtree, its legalization, macro delays, port buffers,
``repair_design``, the two setup repairs, hold repair, legalization) were
byte-identical between the two runs. The twelfth, ``optimize_mirroring``,
was not: one run mirrored 23,427 cells and the other 23,426 (HPWL
494,152.9 um against 494,152.7 um), which are run 18's and run 19's counts.
On the database of the eleventh step read from its file,
``optimize_mirroring`` mirrored 23,428 cells in eight runs out of eight: at
1 thread and at 4, and with address randomization on and off
(``setarch -R``), all eight databases byte-identical. So the pass depends
on state that the tree stage's own session leaves behind, not on the
thread count. The placement stage's own mirroring, which follows a fresh
``read_db`` there too, gave the same database in three runs.

The fix: the tree stage now writes its repaired database
(``6_2_repair.odb``), and ``flow/mirror.tcl`` reads it in a session of its
own, mirrors, checks the placement and writes ``6_cts.odb`` (commit
``6adb60b``). The session costs 8 s on the bank, 40 s on the front end and
21 s on the top in this run, against 50 s, 371 s and 270 s for the tree
stages themselves. The mirrored counts are now 6,647 (bank), 23,428 (front
end) and 7,638 (top). It changes the frozen bank as well, whose
mirroring moved from the old session too; the bank ECO follows from the
new frozen bank, as ``make signoff`` arranges.

2.2 Two builds
--------------

A second clone of the same commit (``6adb60b``; ``722065d`` changes only
the drop stand-in's script) built the layouts in a folder of its own
(``make -j2 NUM_CORES=4`` of the three levels' and both tops' GDS), beside
this run's ``make -j4``, so both ran on a loaded machine. Compared file by
file:

========================= ================================ ===============================================
Stage and level           Database (``.odb``) bytes        Design read back or written (DEF, Verilog, GDS)
========================= ================================ ===============================================
bank, tree (``6_cts``)    identical                        identical
bank, global route        differ                           DEF, Verilog and route guides identical
bank, detailed route      differ                           DEF identical
bank, final               differ                           GDS, DEF and Verilog identical; the SPEF
                                                           differs only in its ``*DATE`` line
front end, tree           identical                        identical
front end, global route   differ                           DEF and Verilog identical
front end, detailed route differ                           DEF and Verilog identical
top, placement, tree      identical                        identical
top, global route         identical                        identical
========================= ================================ ===============================================

The front end's tree stage, the step that differed in runs 18 and 19, now
gives the same database in both builds. The databases of the later stages
still differ in their bytes while every view written from them is the
same. A stage run twice more from the bank's tree database with a database
after each step located it: ``pin_access``, global routing,
``repair_design`` and the setup repair gave identical databases, and
``repair_timing -hold`` on the global route's parasitics did not, although
the design read back from both (DEF, Verilog) was the same. It did so at 1
thread for that step as at 6, and with address randomization off
(``setarch -R``), so it is neither the thread count nor the layout of
memory. Instances, nets, pins, their IDs, flags and route guides, the
access points, the GCell usage and the parasitic tables of the two
databases were compared through the database's own interface and found
equal; the differing bytes (about 0.5 MB in the middle of a 23 MB file)
were not traced to an object. So the design repeats exactly, and the
database files from the global route on do not repeat byte for byte; the
hand-off takes the GDS, DEF, Verilog and SPEF, which do.

The second build was stopped by the out-of-memory killer in the front
end's ECO stage and the top's detailed route (14 GB and 19.5 GB, beside
this run's own 13 GB and 20 GB stages), and its front end's ECO stage was
stopped twice more to keep this run's stages and sign-off runs in memory.
So the front end after its detailed route and the top after its global
route were not compared between two builds in this session.

3 Flat hold against the top's sign-off
======================================

Run 19 read +0.3 ps of flat hold at FF on ``host_wr_addr[7]`` to
``g_host[0].u_host.hs_addr[7]_reg/D``, where the top's own sign-off read
+7.1 ps on the same path. The path was reported in full, with the clock
expanded, in three sessions on this run's routed levels, each reading the
flow's own extraction of every level (``build/LEVEL/final.spef``) at FF:
the top with the partitions' final FF views, as sign-off reads it; flat,
with flat timing's reference as it was; and flat, with the reference as
flat timing now takes it. The three reports are in
``runs/reports/hold_trace.txt``. The input delay's reference pin was
``g_media[1].u_media.write_pointer[1]_reg/CLK`` in the top's session and
in flat timing now, and ``u_bank2/entry_addr[1192]_reg/CLK`` in flat timing
before.

=========================================== ============== ============== ==============
Figure (ps)                                 top, views     flat, before   flat, now
=========================================== ============== ============== ==============
reference's early clock arrival             256.65         248.51         256.65
input external delay (``-min 0``)           0.00           0.00           0.00
data arrival at the D pin                   326.91         318.77         326.91
capture clock arrival                       305.90         305.90         305.90
hold uncertainty, library hold time         8.00, 4.78     8.00, 4.78     8.00, 4.78
hold slack                                  +8.23          +0.09          +8.23
=========================================== ============== ============== ==============

Every arc of the data path (port, ``hold4945``, ``input234``,
``_34084_``, D pin) and of the capture clock path is the same in all three;
derates are the constraints' own in each, and the parasitics are the same
files. The two analyses differ only in the input delay's reference: the
constraints set ``-reference_pin`` to the register nearest the mean clock
arrival (``at_mean_arrival``), and sign-off, reading each partition as a
block, takes that mean over the top's own registers, while flat timing,
reading the partitions' netlists, took it over every register: 9,073 flops of the top's own and 35,193 of
the partitions (four banks of 4,282 and the front end's 18,065). A bank
register 8.14 ps earlier at FF became the reference, and every input
budget moved 8.14 ps earlier with it, which thinned every input hold path
by that much and eased every input setup path.

The budgets of the specification count from the mean clock arrival at
the port registers (Interlaken-WPQ specification, section 3), all of which
are the top's own, so sign-off's reference is the right one, and flat
timing was wrong. ``scripts/flat_timing.tcl`` now narrows the register list
of the arrival helpers to the top's own registers whenever the constraints
source them (commit ``6adb60b``), and fails if the constraints source no
helper to narrow. With it the flat session reads +8.23 ps on this path,
as the views do. The specification's budget section now says so.

4 The top's drop, weighted by where the load is drawn
=====================================================

``make top-ir`` drew each partition's power along its M6 supply straps in
equal parts. It now draws it where the partition's own cells and macros
draw it: each instance's power from the partition's own sign-off power run
(``power/instances.tsv``), at its place in the partition's final DEF, goes
to the draw points of its net (one every 5.184 um along each strap). An
instance that covers draw points, such as a register file under the
straps, draws through all of them in equal parts, as its supply pins meet
the partition's grid over its whole outline; any other instance draws at
the point nearest its centre. The shares then scale the partition's power
as the top's sign-off input gives it. The equal share is still computed
and reported beside the weighted figure, and is judged by nothing; the
check's limit stays the top's 2.0% share.

A first version gave each register file's power to the one nearest point:
10.9% VDD on the top's grid, which no grid of this floorplan can carry and
which no register file draws, since its M4 supply bars meet the bank's M5
and M6 straps along its whole 28 um height.

The bank's own run (this run) puts 42.5 of the 52.4 mW that it gives its
instances into its nine register files, which stand side by side in the
bank's eastern half (x from 109.7 to 260 um of 260.9) over 28 of its
36.3 um height; the other 10 mW is spread over the cells. The weighted
figures of this run:

==================== =========================== ===========================
Design               Weighted, VDD / VSS         Equal parts, VDD / VSS
==================== =========================== ===========================
frozen top           2.350% / 2.158%             1.459% / 1.349%
top with ECO bank    2.349% / 2.157%             1.460% / 1.350%
==================== =========================== ===========================

The frozen top's worst VDD point is at (223.78, 9.93) um, over the
register files of ``u_bank3``; its worst VSS point at (171.94, 10.32) um,
over the same bank's register files.

The worst point lies over the register files of a bank, between two of the
top's M7 strap pairs. A partition's M6 straps (0.288 um wide) meet the top
only where the top's M7 strap pairs cross them, every 20.736 um, so a
register file's current runs along the thin M6 straps for up to 10 um to
reach the top's grid. Grid changes were tried on this run's top floorplan
with the bank's power split as above (VDD, then VSS):

=============================================================== ================ ================
Top grid                                                        VDD              VSS
=============================================================== ================ ================
as built (M7 pairs every 20.736 um)                             2.30%            2.07%
M7 pairs every 10.368 um over all four banks                    1.85%            1.51%
M7 pairs every 10.368 um over the two outer banks only          2.22%            1.85%
same pitch, straps 1.036 um wide with 0.2 um between the pair   2.45%            2.34%
=============================================================== ================ ================

Only the denser M7 over every bank passes. It cannot be built on this
floorplan: the banks' 950 signal pins lie on their FE-facing edge at
0.19 um steps in the slots between the present M7 strap pairs
(``plan_clear_of_m7_straps``), and 140 of them would lie under the added
pairs. Over the inner banks the outer banks' wires run straight across on
M7, the only layer the top has there, so those slots carry wires too. The
grid change that the figure names therefore needs the partitions' pins
planned around a second set of M7 strap pairs over the register-file
columns, which moves every partition's pins and rebuilds all three levels
and the ECO. It was not made in this release, and ``make top-ir`` fails
at 2.30% VDD. The sign-off command's own ``ir`` row stays a 'tool:' row
(its lumped model), and the stand-in now shows a real miss beside it.

The check was seen to fail on its bad inputs: a bank whose own run gives
no instance power (``own-bad-top_ir_no_power``: "partition wpq_bank has no
instance power"), the lumped draw (``own-bad-top_ir_lumped``) and a
missing sign-off input (``own-bad-top_ir_missing_setup``).

5 The ECO's walk of linked entries at a release
================================================

At a release the command counts only the design's bench (twelve runs), not
an ``[[extra_bench]]``, so in release 1.0 the top with the ECO bank caught
24 of 30 mutants: mutant 24 (``u_bank1.g_entry[13].u_entry.blocked``, the
value after ``blocked <= 1'b0`` inverted) is caught only by ``link_walk``,
which stood in the extra bench. The ECO's bench patch (``eco/tb.patch``)
now runs ``link_walk`` inside ``merge_full``, after that run's full-queue
merges have drained, which adds about a second to the run (73 us of
simulated time, 1.1 s); the frozen bench is unchanged, and the ECO
configurations keep only ``pick_cycle`` as an extra bench.

A ``mutants`` run of the top with the ECO bank with no extra bench (a copy
of the configuration without ``[[extra_bench]]``, ``--only mutants``, which
draws what a release draws) caught 25 of 30, mutant 24 by the run
``test=merge_full``, and left the five survivors that ``make
mutant-proofs`` proves equivalent (10, 14, 15, 20, 29):

.. code-block:: text

   24,all,caught,test=merge_full,"eco/rtl/wpq_bank_entry.sv:94: the value after 'blocked <= 1'b0;' inverted, in the logic of u_bank1.g_entry[13].u_entry.blocked"
   FAIL  mutants      1 of 2 items passed, 476 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

6 Sign-off
==========

Every route of the three levels (detailed route and ECO route of each)
and both routes of the bank ECO ended with no router marker, and
sign-off's DRC passed in each of the five runs and in both further draws
(``--seed 2``, ``--seed 3``) on the bank, the front end and the ECO bank,
and in the top's first further draw (``--seed 2``); the top's second
(``--seed 3``) had not finished when the release landed. Slack is sign-off's worst over both modes; a top's is
against its partitions' final views.

=================== =========================================== ========= ========= ===============
Configuration       Verdict                                     Setup SS  Hold FF   Drop
=================== =========================================== ========= ========= ===============
``wpq_bank``        SIGNOFF PASS, 28 checks                     +46.0 ps  +6.8 ps   0.82%
``wpq_frontend``    SIGNOFF PASS, 27 checks                     +17.0 ps  +2.0 ps   0.37%
``wpq_top``         SIGNOFF OPEN, 27 checks; open: ir, mutants  +91.8 ps  +8.2 ps   2.41% / 2.50%
``wpq_bank_eco``    SIGNOFF PASS, 29 checks                     +4.7 ps   +6.8 ps   0.82%
``wpq_top_eco``     SIGNOFF OPEN, 28 checks; open: ir, mutants  +91.8 ps  +8.2 ps   2.41% / 2.50%
=================== =========================================== ========= ========= ===============

The runs wrote their figures to ``runs/signoff.csv`` (``--record``), so each
configuration's ``record`` check is not applicable here. The bank's and
the ECO bank's figures equal run 19's, and so does the bank's routed
picture; the front end has 65,402 placed cells (run 19: 65,398) and its
slack moved from +18.4 / +1.2 ps to +17.0 / +2.0 ps with its mirroring
done afresh. Both tops stand only on their 'tool:' rows: ``ir`` reads
2.4097% VDD and 2.4999% VSS on the frozen top (2.4121% and 2.5023% with
the ECO bank), with each partition's power at one point a strap, and
``mutants`` catches 25 of 30, leaving the five survivors 10, 14, 15, 20
and 29. The top's workload power is 318.0 mW at TT (318.3 mW with the ECO
bank), 298.7 mW of it in the partitions. The bank ECO: 540 cells added,
311 removed, 3 moved, ``[frozen]`` 7 of 7 items; the top with the ECO
bank: ``[frozen]`` 26 of 26 items.

The frozen top's first run was stopped by the out-of-memory killer at
09:43 (6.7 GB in the command's process, with the top with the ECO bank's
run, the top's first DRC draw and the front end's run beside it) and was
started again at 09:45; the verdict above is from that second run. The
top's second DRC draw ran with the kernel's out-of-memory preference set
to it (``choom -n 1000``), so that a shortage would stop the draw first.

7 Project checks
================

The project's checks of this section ran on this folder's sign-off
outputs, each with the make target that ``make signoff`` runs for it,
started by hand as soon as its inputs existed (``make flat-timing-func``,
``make flat-timing-shift``, ``make top-ir``, ``make layout-figures``,
``make scan-shift``, and the first three on the ECO's levels).

=============================== ========================================== ==========================================
Check                           Frozen design                              ECO
=============================== ========================================== ==========================================
flat timing, ``func``           pass; setup +20.6 ps SS, hold +2.0 ps FF   pass; setup +4.7 ps SS, hold +2.0 ps FF
flat timing, ``shift``          pass; setup +691.6 ps SS, hold +2.0 ps FF  pass; setup +691.6 ps SS, hold +2.0 ps FF
insertion, flat, SS late        340.6 to 519.6 ps (cap 595)                340.6 to 519.6 ps
port register skew, SS / FF     44.6 ps / 28.8 ps                          44.6 ps / 28.8 ps
``make top-ir``, weighted       fails; 2.350% VDD, 2.158% VSS              fails; 2.349% VDD, 2.157% VSS
``make top-ir``, equal parts    1.459% VDD, 1.349% VSS (not judged)        1.460% VDD, 1.350% VSS (not judged)
layout figures                  pass; SLVT 3.91%, channels 8.64 um         not run before landing
scan shift                      pass, 12 chains                            not run before landing
four-state reset simulation     pass                                       pass, on the ECO's RTL
router markers                  0 on all six routes                        0 on both routes of the bank ECO
mutant proofs                   five proved, 95 fails as required          five proved, 95 fails as required
gated registers (ECO target)    +120.3 ps SS, +25.4 ps FF                  +18.7 ps SS, +25.5 ps FF
frozen table's cell list        ..                                         matches the build
pick-cycle run                  fails, writes lost at 3 cycles             passes
power sources                   match the grid                             match the grid
=============================== ========================================== ==========================================

Flat hold at FF is now +2.0 ps, inside the front end on a scan hop
(``u_frontend/g_port[2].u_input.entry[0][806]_reg/QN`` to ``...[468]_reg/SI``),
which the front end's own sign-off also reads at +2.0 ps; the top's input
path of section 3 is no longer the worst.

8 Release runs
==============

``signoff run --release`` ran on this build's bank and ECO bank, each in a
folder of its own (``--out build/signoff_release/CONFIG``), beside the
make:

* ``wpq_bank``: SIGNOFF PASS, 29 checks, ``record`` compared with this
  run's own figures.
* ``wpq_bank_eco``: SIGNOFF PASS, 30 checks.

The front end's release run was not started: its sign-off run in this
build took 88 minutes, most of it in the timing audits, which a release
repeats, and there was no room for it before landing. The two tops'
release runs were not started either; each must fail on ``ir`` and
``mutants`` while their tool rows stand, since a release admits no pending
row, and a release run of a top reached 20 GB in release 1.0, which does
not fit beside the two tops' own runs. All three are to be run on this
build, one top at a time.

9 Hand-off
==========

``make handoff`` wrote 27 files for each design into ``build/handoff/frozen``
and ``build/handoff/eco`` (961 MB and 967 MB): the flat GDS of the whole
block, the LEF and the SS, TT and FF Liberty of both partitions, the
netlist, the SPEF of each corner and the SDC of each mode of every level.

10 Not run or open
==================

* ``make top-ir`` fails on both designs at 2.35% VDD and 2.16% VSS (section
  4); the grid change that it names needs a new pin plan of the
  partitions and was not made.
* ``wpq_top:ir`` and ``wpq_top_eco:ir`` stay open on their tool rows, and
  ``wpq_top:mutants:all`` and ``wpq_top_eco:mutants:all`` with ``make
  mutant-proofs`` standing in.
* Release runs of the front end and of both tops on this build were not
  run (section 8).
* The second build's front end after its detailed route and its top after
  its global route were not compared, and the database files from the
  global route's hold repair on differ in bytes (section 2).
* The restarted ``make signoff`` had not started when the release landed:
  it waits for the top's second DRC draw, which was still running. The
  ECO's scan shift and layout figures have no figure from this run.
