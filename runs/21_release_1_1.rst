===================================================
Run 21: release 1.1, the bank's grid at its macros
===================================================

1 What was run
==============

``make -j4 signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
main at commit ``ae634f1``, placed beside the specification's lock as the
working checkout is, with no build folder (started 12:08 UTC). Against run
20 the commit widens the bank's M6 straps over its macro row and leaves
them out of the strip below it (section 2), makes ``make top-ir`` count the
macro power that sign-off adds where each macro stands, and adds
``make signoff-release-CONFIG``. ``rtl/``, the benches and the front end's
and the top's flow are unchanged.

The ECO bank's ``[frozen]`` table lists the cells that the patch removes,
which the flow writes from the patch and the configuration keeps. In the
rebuilt bank the repair buffers that the patch removes have other names,
so ``make eco-frozen-except`` failed against the committed list, and the
ECO bank's sign-off would have judged the old list. The list was renewed
from this run's patch (commit ``20ef6dd``, the configuration only), the
clone was brought to that commit, the ECO bank's sign-off run that had
started was stopped, and it was run again by hand with make's own command,
as was ``make signoff-eco-frozen-except``. Nothing else in the folder was
touched, and the make ran on to its end.

2 The top's drop at the register files
======================================

2.1 Cause
---------

Run 20's ``make top-ir`` failed at 2.35% VDD and 2.16% VSS, worst over the
register files of the bottom bank. Sign-off adds 1.5 mW to each register
file's own power from its Liberty view (4.7 mW in the workload run), which
``power/instances.tsv`` leaves out. The check spread that difference over
all of a partition's instances in proportion to their power. It now adds it
to each register file, where sign-off adds it (``IR_MACRO_MW``, read from
the partitions' configurations by ``flow/macro_mw.py``), which reads 2.43%
VDD on run 20's top. A register file then draws 6.2 mW, and the nine of a
bank 56 of its 66 mW.

Each register file's supply bars meet the bank's M6 straps, 0.288 um wide
in pairs every 5.4 um, and the current runs along them to the nearest of
the top's M7 pairs, which stand 20.736 um apart, so up to 10 um. To find
the share of each layer, the grid of run 20's top was changed in a scratch
copy and solved again with the same inputs (``make top-ir``'s script, one
change at a time):

=========================================================== =============== ===============
Change on run 20's top (weighted, without the macro adder)  VDD             VSS
=========================================================== =============== ===============
none                                                        2.350%          2.158%
feed points along every M9 strap, not only under the bumps  ..              1.422%
M7 pairs every 10.368 um over the whole core                1.872%          1.556%
three more M7 pairs clear of the bank pins                  2.281%          2.152%
the same and a fourth at the pins' east end                 2.152%          2.129%
register files moved under the M7 pairs (20.736 um pitch)   1.778%          1.713%
bank M6 straps 0.576 um east of x = 100 um                  1.722%          1.627%
bank M6 straps 0.544 um over the whole bank                 1.76%           1.658%
=========================================================== =============== ===============

Feeding M9 everywhere leaves two thirds of the VSS drop, so the bumps'
spread is the smaller part, and the drop lies in M7 and in the bank's M6
straps. (Its VDD run found a feed point off the net and stopped.) More
M7 pairs help, but 140 of each bank's 950 pin slots lie under the added
pairs, and the outer banks' wires cross the inner banks on M7 in those
slots, so only pairs clear of the pins could be added, and those gave
little. Moving the register files under the M7 pairs shortens the M6
path to half a macro's width, but the row then reaches 35 um further
west into the bank's match logic: a trial of the bank to placement gave
a wirelength of 340 mm against 184 mm and 10,049 overflowed GCells, and
was stopped.

2.2 Fix
-------

The bank's M6 pairs over the macro row are now 0.544 um wide, the widest
width in the layer's width table. With every pair widened, the bank's
global route ended with 6 overflowed GCells in the strip of pin-side logic
below the macro row, at the row's middle, where the clock, reset and scan
pins stand. The bank's own grid therefore puts no pair in that strip; the
grid generator adds one pair beneath the macros as a channel of their grid,
in four pieces, and west of them the strip's M5 straps carry its current to
the first pair over the macros. The bank's global route then ended with 2
overflowed GCells at the same place (run 20: none after its extra
iterations), and its detailed route with no marker. On run 20's top with
the bank's straps widened in a scratch copy, the draw of sign-off's own
analysis, each partition's power at one point a strap, read 1.95% VDD and
1.93% VSS against 2.41% and 2.50%, so the widening was expected to pass
that check too.

2.3 Result
----------

=============================== ====================== ====================== ======================
Top's drop (VDD / VSS)          Run 20                 Run 21                 Limit
=============================== ====================== ====================== ======================
sign-off, one point a strap     2.41% / 2.50%          1.71% / 1.83%          2.0%
``make top-ir``, drawn load     2.35% / 2.16%          1.76% / 1.69%          2.0%
``make top-ir``, equal parts    1.46% / 1.35%          1.69% / 1.45%          not judged
bank's own drop                 0.82%                  0.81%                  1.0%
=============================== ====================== ====================== ======================

Run 20's drawn-load figure is from before the macro adder (2.43% VDD with
it). The worst drawn-load point is still over the bottom bank's register
files, at (223.78, 9.68) um for VDD, and the equal-parts figure rose
because the bank's pins are now the straps over the macros only. The
bank's own drop, with its grid fed over its pins, stays within its 1.0%.
The bank closed at +42.9 ps setup and +4.2 ps hold (run 20: +46.0 and
+6.8 ps) with 19,397 placed cells (run 20: 18,943) and 183.2 mm of wire (177.5 mm), and its routes ended
with no marker. ``make check-own-bad`` gains a case in which the macro
power names a macro that no partition holds; on run 21's top the check
fails on it, as it does on the three earlier bad inputs.

3 Repeatable front end and top
==============================

The front end's inputs are the same in runs 20 and 21: its RTL, its
constraints and every flow script that it reads, except that the shared
floorplan plan gained the bank's strap width and the partition grid script
a branch for the bank, neither of which the front end takes. So run 21's
front end is a second build of run 20's, made from an empty folder at the
same thread count under another load of the machine. Compared file by file:

============================== ======================================
File of the front end          Run 21 against run 20
============================== ======================================
``6_cts.odb`` (tree stage)     identical
``7_1_groute.odb``             identical
``7_route.odb``                identical
``7_2_eco.odb``, ``8_final``   differ in 11.4 MB of 110 and 164 MB,
                               same size
``final.gds``                  identical
``final.def``, ``final.v``     identical
``final.spef``                 identical except its ``*DATE`` line
``wpq_frontend.lef``           identical
``scan_chains.txt``            identical
============================== ======================================

The front end's layout, GDS, netlist, abstract and extraction repeat
exactly. The database files repeat through the detailed route; in run 20's
second build they had differed from the global route on, where three
instances took another of their master's pin-access patterns (3 against 4)
after the hold repair's incremental route, every other attribute of every
instance, net and pin being equal. From the ECO stage on, the database
files differ in bytes while every view written from them is the same; the
ECO stage's edits, extraction and routing give identical DEF, netlist and
GDS. Compared through the database's own interface, every attribute of
every instance, net and pin, every net's route guides and its wire's
length and shape count were equal in the two ECO-stage databases, so the
differing bytes were not traced to an object.

The top's bank changed in this run, so its second build was made beside
it: a clone at the same commit (``ae634f1``) with run 21's bank and front
end folders copied in, so that only the top was built, from its synthesis
on, with the same make target and thread count
(``make build/wpq_top/final.gds NUM_CORES=4``, 16:56 to 18:10, beside the
two tops' release runs).

============================== ======================================
File of the top                Second build against run 21
============================== ======================================
``1_synth.v``, ``2_scan.odb``  identical
``3_floorplan`` to ``5_place`` identical
``6_cts.odb`` (tree stage)     identical
``7_1_groute.odb``             identical
``7_route.odb``                identical
``7_2_eco.odb``, ``8_final``   identical
``final.gds``                  identical
``final.def``, ``final.v``     identical
``final.spef``                 identical except its ``*DATE`` line
============================== ======================================

So the top rebuilds byte for byte, databases included, and the front
end's databases from its ECO stage on are the one difference left between
two builds.

4 Sign-off
==========

Every route of the three levels (detailed route and ECO route of each)
and both routes of the bank ECO ended with no router marker, and
sign-off's DRC passed in each of the five runs and in both further draws
(``--seed 2``, ``--seed 3``) on the bank, the front end, the ECO bank and
the top. Slack is sign-off's worst over both modes; a top's is against its
partitions' final views.

=================== =========================================== ========= ========= ===============
Configuration       Verdict                                     Setup SS  Hold FF   Drop
=================== =========================================== ========= ========= ===============
``wpq_bank``        SIGNOFF PASS, 28 checks                     +42.9 ps  +4.2 ps   0.81%
``wpq_frontend``    SIGNOFF PASS, 27 checks                     +17.0 ps  +2.0 ps   0.37%
``wpq_top``         SIGNOFF OPEN, 28 checks; open: mutants      +87.5 ps  +6.1 ps   1.71% / 1.83%
``wpq_bank_eco``    SIGNOFF PASS, 29 checks                     +10.9 ps  +4.3 ps   0.81%
``wpq_top_eco``     SIGNOFF OPEN, 29 checks; open: mutants      +87.5 ps  +6.1 ps   1.71% / 1.83%
=================== =========================================== ========= ========= ===============

The runs wrote their figures to ``runs/signoff.csv`` (``--record``). The
front end's figures equal run 20's (section 3). Both tops stand only on
the ``mutants`` row: 25 of 30 caught, leaving the five survivors 10, 14,
15, 20 and 29, which ``make mutant-proofs`` proves equivalent. ``ir``
passes, and its pending rows are removed. The top's workload power is
318.5 mW at TT (318.7 mW with the ECO bank), 299.1 mW of it in the
partitions. The bank ECO: 540 cells added (534 of the patch, 6 by the
repair), 311 removed, 26 resized in place, 1 moved, 1,122 nets with
changed connections, 13,973 rerouted by sign-off's count, ``[frozen]`` 7 of
7 items; the top with the ECO bank: ``[frozen]`` 26 of 26 items.

5 The command's own rows, tried again
=====================================

The command's notes on closing were corrected after its version 1.2, and
every row that stands on the command itself was tried again. On run 20's
frozen top, with the installed ``signoff`` 1.6d:

- ``--only power,ir``: 318.03 mW, and the drop 2.41% VDD and 2.50% VSS at
  ``u_bank1``'s centre, as in run 20. The analysis still puts each
  partition's whole power at one node of each supply strap.
- ``--only mutants``: 25 of 30 caught, the same survivors (10, 14, 15, 20,
  29), with the note that survivors were not tried for differences that no
  output uses, because the design is too large.

The corrected notes also say to write a partition's timing view for each
corner in a session of its own, since with several corners loaded the fast
view takes the slow delays. ``flow/views.tcl`` has done so since the partitions' first views (run 02),
loading one corner's cells in each session, and writes the views from
constraints without ``set_driving_cell``, as the notes also ask.

On run 21's tops the ``ir`` check passes, 1.71% VDD and 1.83% VSS on both,
and the command noted that nothing failed under the pending row, so both
``ir`` rows are removed from ``signoff/pending``. The ``mutants`` rows stay.

6 Project checks
================

Every project check ran inside the make, on this folder's sign-off
outputs, on the frozen design and on the ECO. Report excerpts are in
``runs/reports/make_signoff.txt``.

=============================== ========================================== ==========================================
Check                           Frozen design                              ECO
=============================== ========================================== ==========================================
flat timing, ``func``           pass; setup +20.6 ps SS, hold +2.0 ps FF   pass; setup +10.9 ps SS, hold +2.0 ps FF
flat timing, ``shift``          pass; setup +689.8 ps SS, hold +2.0 ps FF  pass; setup +689.8 ps SS, hold +2.0 ps FF
insertion, flat, SS late        325.4 to 532.9 ps (cap 595)                324.5 to 532.9 ps
port register skew, SS / FF     59.2 ps / 36.8 ps                          59.2 ps / 36.8 ps
``make top-ir``, drawn load     pass; 1.762% VDD, 1.690% VSS               pass; 1.762% VDD, 1.690% VSS
``make top-ir``, equal parts    1.690% VDD, 1.448% VSS (not judged)        1.692% VDD, 1.450% VSS (not judged)
layout figures                  pass; SLVT 3.85%, channels 8.64 um         pass; SLVT 4.20%, channels 8.64 um
scan shift                      pass, 12 chains                            pass, 12 chains
four-state reset simulation     pass                                       pass, on the ECO's RTL
router markers                  0 on all six routes                        0 on both routes of the bank ECO
mutant proofs                   five proved, 95 fails as required          five proved, 95 fails as required
gated registers (ECO target)    +123.6 ps SS, +25.7 ps FF                  +55.2 ps SS, +25.6 ps FF
frozen table's cell list        ..                                         matches the build (after ``20ef6dd``)
pick-cycle run                  fails, writes lost at 3 cycles             passes
power sources                   match the grid                             match the grid
=============================== ========================================== ==========================================

The ECO's flat setup at SS is its worst path inside a bank, from
``u_bank2/credit_available_reg`` to the mask register file's read
address (+10.9 ps, as in the ECO bank's own sign-off). The port register
skew rose from 44.6 / 28.8 ps in run 20 to 59.2 / 36.8 ps; sign-off's port
skew against the views is 45.2 ps, within its bar. ``make signoff`` ended
with all 32 steps passed, two of them (the ECO bank's sign-off run and the
frozen table's cell list) from the runs repeated by hand after the renewed
list (section 1). From start to its summary it took 4 h 24 min.

7 Release runs
==============

``signoff run --release`` ran on this build once for each configuration,
each in a folder of its own (``make signoff-release-CONFIG``), beside the
make. Excerpts are in ``runs/reports/release_levels.txt`` and
``runs/reports/release_tops.txt``.

=================== ================================================
Configuration       Verdict of the release run
=================== ================================================
``wpq_bank``        SIGNOFF PASS, 29 checks
``wpq_bank_eco``    SIGNOFF PASS, 30 checks
``wpq_frontend``    SIGNOFF PASS, 28 checks
``wpq_top``         SIGNOFF FAIL, 29 checks passed; failed: mutants
``wpq_top_eco``     SIGNOFF FAIL, 30 checks passed; failed: mutants
=================== ================================================

A release run adds the ``record`` check, which compares the run's figures
with ``runs/signoff.csv``. The first ECO bank release run was started on
the old frozen list and stopped with the ECO bank's sign-off run (section
1); the one above ran after it at ``20ef6dd``. The frozen top's first
release run was stopped by hand at 16:00, when the top with the ECO bank's
sign-off run, that release run and the top's second DRC draw held 44 of
the machine's 47 GB, and was started again once the make's top run had
passed its peak; the verdict above is from the second run. The tops fail
on ``mutants`` alone (25 of 30 caught, the five survivors that ``make
mutant-proofs`` proves equivalent), as a release admits no pending row.

8 Hand-off
==========

``make handoff`` wrote 27 files for each design into ``build/handoff/frozen``
and ``build/handoff/eco`` (968 MB and 973 MB): the flat GDS of the whole
block, the LEF and the SS, TT and FF Liberty of both partitions, the
netlist, the SPEF of each corner and the SDC of each mode of every level.

9 Not run or open
=================

* ``wpq_top:mutants:all`` and ``wpq_top_eco:mutants:all`` stay open on
  their tool rows, with ``make mutant-proofs`` standing in.
* The front end's database files differ in bytes from its ECO stage on,
  and the cause of that is not traced; its GDS, DEF, netlist and SPEF
  repeat, and the top repeats in every file (section 3).
* The ECO bank's sign-off run and the frozen table's cell-list check were
  repeated by hand after the list was renewed (section 1); every other
  step is the make's own.
