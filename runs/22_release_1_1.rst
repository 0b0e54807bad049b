===================================================
Run 22: release 1.1, repeatable ECO-stage databases
===================================================

1 What was run
==============

``make -j4 signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
main at commit ``08744ae``, placed beside the specification's lock as the
working checkout is, with no build folder (started 18:30 UTC). Against run
21 the commit changes only the order in which the ECO stages take up
wires (section 3). ``rtl/``, the benches, the constraints and every other
flow step are unchanged. No step was started, stopped or repeated by
hand: every figure below is the make's own, and the ECO bank's
``[frozen]`` cell list, which the flow writes from the patch, matched the
committed one.

``make signoff`` ended with all 32 steps passed, from its start to its
summary in 4 h 37 min (23:07), beside the release runs of section 5 and
the second build of section 3.3.

2 Sign-off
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

The runs wrote their figures to ``runs/signoff.csv`` (``--record``), which
they left unchanged: every level's GDS, DEF and netlist, the ECO bank's
included, are byte-identical to run 21's (section 3), and so is every
figure. Both tops stand only on the ``mutants`` row: 25 of 30 caught,
leaving the five survivors 10, 14, 15, 20 and 29, which ``make
mutant-proofs`` proves equivalent. Report excerpts are in
``runs/reports/signoff_CONFIG.txt``.

3 Repeatable front end and top
==============================

3.1 The step that was not repeatable
------------------------------------

Run 21's front end was a second build of run 20's, and its database files
differed from the ECO stage on (run 21's record, section 3). The wire of
each net was read from both ECO-stage databases through the database's
own interface: 69,223 nets have a wire in each, and 32 of them, all among
the last nets of the block (those that the ECO stage's repair added), hold
their wire under another ID in the two files.

The ECO stage (``flow/eco.tcl``) takes up the wires of the nets on the
edited cells first, then every other signal net's wire, and the router
draws them all again. The first list was made unique with ``lsort
-unique`` on the nets' Tcl handles. A handle spells the object's address
in memory, which is not the same from one run to the next, so those wires
were freed in another order in each build. The database hands freed IDs
out again last in, first out, so the wires that the router drew for the
last nets of the block took those IDs in another order. The routes
themselves do not depend on the order, which is why the DEF, netlist and
GDS repeated.

3.2 Fix
-------

``unique_by_id`` (``flow/layout_setup.tcl``) returns database objects once
each, in the order of their IDs, and the ECO stage takes the first wires
up in that order. The bank ECO's patch (``flow/eco_bank_patch.tcl``) made
its net lists unique the same way and uses it too. The sort itself costs
no measurable time: the front end's ECO stage took 1,951 s in this run,
1,898 s in run 21 and 2,106 s in the second build below, a spread that
follows the machine's load, not the stage.

3.3 Two builds
--------------

The front end and the top were built a second time at the same commit in
a clone of their own, from synthesis on, with the same make targets and
thread count (``make NUM_CORES=4 build/wpq_top/final.gds``, which builds
the front end and then the top), beside this run's make, with this run's
bank folder copied in. It started at 20:03 with ``-j2``; the out-of-memory
killer stopped its front end's detailed route twice (21:00 and 21:45,
beside this run's top sign-off runs and the release runs, the second
build being the one marked to go first), and make went on from there with
``-j1`` at 22:27, rebuilding only the stages whose files were missing,
and ended at 00:30.
The ECO stage alone was also run once more on the front end's detailed-route database, from which
it read the same input as this run (``7_route.odb``, identical in runs 20,
21 and 22), in a third clone (18:31 to 19:08).

========================================= ================================ ================================
File                                      Front end, second build          Top, second build
========================================= ================================ ================================
``1_synth.v``, ``2_scan.odb``             identical                        identical
``3_floorplan`` to ``5_place``            identical                        identical
``6_cts.odb`` (tree stage)                identical                        identical
``7_1_groute.odb``                        identical                        identical
``7_route.odb``                           identical                        identical
``7_2_eco.odb``, ``8_final.odb``          identical                        identical
``final.gds``, ``final.def``, ``final.v`` identical                        identical
``final.spef``                            identical except ``*DATE``       identical except ``*DATE``
========================================= ================================ ================================

The front end's abstract, scan chains and final SS, TT and FF views and
their SDC are identical too. So two builds of the front end and of the
top from the same inputs give byte-identical databases at every stage and
identical GDS. The ECO stage run alone on the front end (third clone) gave
``7_2_eco.odb``, ``8_final.odb``, GDS, DEF and netlist identical to this
run's, and its SPEF differs only in its ``*DATE`` line.

Against run 21, whose inputs differ only in the ECO stages' order, every
database of the front end and of the top through the detailed route is
byte-identical, as are the final GDS, DEF and netlist of both; the top's
ECO-stage and final databases are identical as well, and the front end's
differ from run 21's in the 32 wire IDs that the fix sets.

3.4 The bank
------------

The bank is not among the levels that must repeat in bytes, and it does
not: its databases from the global route on differ between runs 21 and
22, while its GDS, DEF, netlist, abstract, timing views and SPEF (except
its date) are identical, as are the ECO bank's GDS, DEF and netlist. Run
20 (record, section 2.2) found the first differing step in the global
route stage's hold repair, with the design read back the same. In the
global route stage's databases of runs 21 and 22, four of the bank's
instances take another of their master's pin-access pattern indices
(``eco_spare_2`` and ``eco_spare_3`` swap 4 and 5; ``_18626_`` and
``_18652_`` swap 2 and 3). In two runs of that stage kept from run 20's
trace, the hold repair's databases differ but give every instance the
same index, so the indices are set later, by the incremental route after
the repair. Neither difference is traced to its cause in the router. The top reads the bank
through its abstract, views and GDS, which repeat, so the top's databases
do not inherit the difference.

4 Project checks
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
frozen table's cell list        ..                                         matches the build
pick-cycle run                  fails, writes lost at 3 cycles             passes
power sources                   match the grid                             match the grid
=============================== ========================================== ==========================================

Every figure equals run 21's. The ECO's flat setup at SS is its worst path
inside a bank, from ``u_bank2/credit_available_reg`` to the mask register
file's read address (+10.9 ps, as in the ECO bank's own sign-off).

5 Release runs
==============

``signoff run --release`` ran on this build for each configuration, each
in a folder of its own (``make signoff-release-CONFIG``), beside the make
or after it, at most one top run and one top release run side by side.
Excerpts are in ``runs/reports/release_levels.txt`` and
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
with ``runs/signoff.csv``. The tops fail on ``mutants`` alone (25 of 30
caught, the five survivors that ``make mutant-proofs`` proves equivalent),
as a release admits no pending row, with the same verdicts as run 21's
release runs. The release run of the top with the ECO bank ran after the
make (23:44 to 00:38).

6 Hand-off
==========

``make handoff`` wrote 27 files for each design into ``build/handoff/frozen``
and ``build/handoff/eco`` (968 MB and 973 MB): the flat GDS of the whole
block, the LEF and the SS, TT and FF Liberty of both partitions, the
netlist, the SPEF of each corner and the SDC of each mode of every level.
Every file is byte-identical to run 21's set, except that each SPEF
differs in its ``*DATE`` line. The routed layout pictures
(``make pictures-final``) are byte-identical to those in ``doc/``.

7 Not run or open
=================

* ``wpq_top:mutants:all`` and ``wpq_top_eco:mutants:all`` stay open on
  their tool rows, with ``make mutant-proofs`` standing in.
* The bank's database files differ in bytes between builds from its
  global route on; its GDS, DEF, netlist, abstract, views and SPEF repeat
  (section 3.4).
