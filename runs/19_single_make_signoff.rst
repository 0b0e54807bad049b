===========================================================
Run 19: one make signoff with the ECO, from an empty folder
===========================================================

1 What was run
==============

``make -j4 signoff NUM_CORES=4 SIGNOFF_FLAGS=--record``, then ``make
handoff``, in a fresh clone of main at commit ``2159ce4``, placed beside the
specification's lock as the working checkout is, with no build folder
(started 17:25 UTC, ended 21:28). The one invocation built the three
levels, the bank ECO and the top with the ECO bank, ran all five sign-off
configurations, the two more DRC draws on each level and on the ECO bank,
and the project's checks on the frozen design, in 4 hours 3 minutes. It
failed on one fault of the Makefile: six of the ECO's own steps did not
run, because make found no rule for ``build/wpq_bank/scan_chains.txt``, a
list that the scan stitch writes beside its database and that did not yet
exist when make read its rules:

.. code-block:: text

   make[1]: *** No rule to make target 'build/wpq_bank/scan_chains.txt', needed by 'build/wpq_bank_eco/scan_chains.txt'.
   signoff: eco-scan-shift did not run
   signoff: eco-reset-xsim did not run
   signoff: eco-flat-timing did not run
   signoff: eco-layout-figures did not run
   signoff: eco-top-ir did not run
   signoff: eco-mutant-proofs did not run

Commit ``9d62834`` declares each level's list as made by its stitch stage,
and a ``make -n`` of those steps in a fresh clone showed the rule found.
The same ``make signoff`` was then run again in the same folder at that
commit (21:38 to 21:48). It rebuilt nothing and reran no sign-off
configuration or draw; it copied the two chain lists into the ECO's
folders and ran the project's checks, which are phony steps, on both
designs, and every step passed. ``make handoff`` followed. So every figure
below comes from this one folder, built once from empty; the ECO's six
own checks come from the second invocation.

Commit ``2159ce4`` differs from run 18's commits only in the order of the
sign-off runs on the top's layout: at most one top run and one DRC draw of
the top go side by side, the top with the ECO bank after the frozen top,
with 10 jobs for a top run and 5 for a top draw. Run 18's two top runs
beside the top's two draws had been stopped by the out-of-memory killer
(about 11 to 13.6 GB in a top run's own process, 7.5 GB in a draw's, 0.45 GB
in each DRC window). No input of a layout stage changed.

The bank and the bank ECO came out identical to run 18's (same GDS, same
netlists). The front end did not: its clock-tree stage's detailed
placement mirrored 23,426 cells where run 18's mirrored 23,427 (HPWL 0.1 um
apart), at the same inputs and thread count, and every later database of
the front end and of the top differs from run 18's. The stage's slack and
its 5,364 hold buffers are the same, and the top's ECO stage reports the
same slack before and after its repair and the same 322 cells. So the
figures of the front end, the tops and the flat checks below are this
run's own; the bank's and the ECO bank's equal run 18's.

2 Sign-off
==========

Every route of the three levels (detailed route and ECO route of each)
and both routes of the bank ECO ended with no router marker, and
sign-off's DRC passed in each of the five runs and in both further draws
(``--seed 2``, ``--seed 3``) on each level and on the ECO bank. Slack is
sign-off's worst over both modes; a top's is against its partitions'
final views.

=================== =========================================== ========= ========= ===============
Configuration       Verdict                                     Setup SS  Hold FF   Drop
=================== =========================================== ========= ========= ===============
``wpq_bank``        SIGNOFF PASS, 28 checks                     +46.0 ps  +6.8 ps   0.82%
``wpq_frontend``    SIGNOFF PASS, 27 checks                     +18.4 ps  +1.2 ps   0.37%
``wpq_top``         SIGNOFF OPEN, 27 checks; open: ir, mutants  +91.9 ps  +7.1 ps   2.41% / 2.50%
``wpq_bank_eco``    SIGNOFF PASS, 29 checks                     +4.7 ps   +6.8 ps   0.82%
``wpq_top_eco``     SIGNOFF OPEN, 28 checks; open: ir, mutants  +91.9 ps  +7.1 ps   2.41% / 2.50%
=================== =========================================== ========= ========= ===============

The run wrote its figures to ``runs/signoff.csv`` (``--record``), so each
configuration's ``record`` check is not applicable here; the front end's
28 checks of run 18 counted a compared record.

Both tops stand only on their 'tool:' rows. ``ir`` reads 2.4097% VDD and
2.4999% VSS on the frozen top (2.4121% and 2.5023% with the ECO bank),
against 2.0%, with each partition's power at one point a strap;
``mutants`` catches 25 of 30, leaving the five survivors 10, 14, 15, 20
and 29 that ``make mutant-proofs`` proves equivalent. Every other check of
both tops passed, ``levels`` among them (the partitions' reports of this
run, read after their runs had ended), ``drc``, ``lvs`` and ``gatesim``,
and on the top with the ECO bank ``[frozen]`` with 26 of 26 items from the
frozen top's DEF and the goals. The top's workload power is 318.0 mW at TT
(318.3 mW with the ECO bank), 299 mW of it in the macros.

The bank ECO: 540 cells added, 311 removed, 12 resized, 3 moved, 13,491
nets rerouted by sign-off's count, ``[frozen]`` 7 of 7 items, and the ECO
goals met (at most 800, 500 and 10).

The top runs went as the new order allows: the frozen top from 20:18 to
20:52 with 10 jobs beside the first top draw, the top with the ECO bank
from 20:52 to 21:27 beside the second draw, and no process was stopped.
The top's ``drc`` took 33 minutes, ``lvs`` 25.

3 Project checks
================

=============================== ========================================== ==========================================
Check                           Frozen design                              ECO
=============================== ========================================== ==========================================
flat timing, ``func``           pass; setup +22.2 ps SS, hold +0.3 ps FF   pass; setup +4.7 ps SS, hold +0.4 ps FF
flat timing, ``shift``          pass; setup +690.2 ps, hold +0.3 ps        pass; setup +690.2 ps, hold +0.4 ps
insertion, flat, SS late        341.1 to 520.7 ps (cap 595)                341.1 to 520.7 ps
port register skew, SS / FF     45.0 ps / 29.2 ps                          45.0 ps / 29.2 ps
scan shift                      pass, 12 chains                            pass, 12 chains
four-state reset simulation     pass                                       pass, on the ECO's RTL
layout figures                  pass; SLVT 3.92%, channels 8.64 um         pass; SLVT 4.43%
``make top-ir``                 pass; 1.459% VDD, 1.349% VSS               pass; 1.460% VDD, 1.350% VSS
router markers                  0 on all six routes                        0 on both routes of the bank ECO
mutant proofs                   five proved, 95 fails as required          five proved, 95 fails as required
gated registers (ECO target)    +120.3 ps SS, +25.4 ps FF                  +18.7 ps SS, +25.5 ps FF
frozen table's cell list        ..                                         matches the build
pick-cycle run                  fails, writes lost at 3 cycles             passes
power sources                   match the grid                             match the grid
=============================== ========================================== ==========================================

Flat hold at FF is the thinnest figure: +0.3 ps (+0.4 ps with the ECO
bank) from the port ``host_wr_addr[7]`` to
``g_host[0].u_host.hs_addr[7]_reg/D``, an input path of the top's own
station. Run 18 read +0.9 ps on a path inside the front end. The top's own
sign-off names the same path as its worst hold at FF, at +7.1 ps; the
6.8 ps between the two analyses of one top-level path was not traced in
this run. It passes, with less margin than a hand-over wants, and is listed as
open below. The ECO's flat setup
of +4.7 ps is the ECO bank's own worst path, from
``u_bank0/head_select[0][12]_reg`` to ``raddr_in[1]`` of a macro.

Excerpts: ``runs/reports/make_signoff.txt`` and
``runs/reports/signoff_*.txt``.

4 Hand-off
==========

``make handoff`` wrote 27 files for each design into ``build/handoff/frozen``
and ``build/handoff/eco`` (about 960 MB each): the flat GDS of the whole
block, the LEF and the SS, TT and FF Liberty of both partitions, the
netlist, the SPEF of each corner and the SDC of each mode of every level.
The three SPEF files of a level are byte for byte the same, because the
kit's extraction rules have one corner and sign-off extracts once; the
corners differ in the cells' Liberty only.

5 Release runs
==============

``signoff run --release`` on the bank and on the ECO bank gave SIGNOFF
PASS in run 18 (29 and 30 checks), on layouts identical to this run's. On
run 18's front end, which has this run's inputs and differs by one mirrored
cell, it gave SIGNOFF PASS with 28 checks, ``record`` compared (17 of 17
figures).

After the make, the two tops' release runs were started in this folder
(10 and 6 jobs), with the front end's release run and a CI run beside
them:

* ``wpq_top_eco``: SIGNOFF FAIL, 29 passed, ``[frozen]``, ``drc``,
  ``lvs``, ``levels``, ``goals`` and ``record`` among them; failed ``ir``
  (2.4121% VDD, 2.5023% VSS) and ``mutants``, since a release admits no
  pending row. Its ``mutants`` caught 24 of 30, not 25: the command does
  not count an ``[[extra_bench]]`` at a release, and mutant 24, which only
  ``link_walk`` of the ECO's extra bench catches, survived the main bench.
  The main bench holds the twelve runs that the design check allows, so
  ``link_walk`` can count at a release only inside one of them.

  .. code-block:: text

     FAIL  mutants      1 of 2 items passed, 1246 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
     SIGNOFF FAIL wpq_top_eco (not signed off): 29 passed; failed: mutants, ir; not applicable: antenna, rebuilt, faults

* ``wpq_top``: stopped by the kernel's out-of-memory killer (``Killed
  process ... (python3) ... anon-rss:20145676kB``), after 23 checks had
  passed and ``ir`` and ``mutants`` had failed as above; ``lvs``, ``drc``,
  ``levels``, ``goals`` and ``record`` were not reached. A top's process
  grew to 20 GB there, against the 11 to 13.6 GB seen before, and the
  Makefile's note says so. It was not run again for lack of time.
* ``wpq_frontend`` on this run's front end was stopped so that the
  release could land, after 22 checks had passed (``mutants`` and
  ``drc`` among them), with its timing audits still running.

6 Not run or open
=================

* ``wpq_top:ir`` and ``wpq_top_eco:ir`` stay open on their tool rows, with
  ``make top-ir`` standing in, and ``wpq_top:mutants:all`` and
  ``wpq_top_eco:mutants:all`` with ``make mutant-proofs``.
* Flat hold at FF passes by +0.3 ps on the top's input path
  ``host_wr_addr[7]``, which the top's own sign-off reads at +7.1 ps; the
  difference is not traced.
* The front end's clock-tree stage mirrored one cell differently from run
  18 at the same inputs and thread count; the cause (the detailed placer's
  mirroring pass) was not pursued further.
* At a release the top with the ECO bank catches 24 mutants of 30, as
  ``link_walk`` stands in an extra bench (section 5); the frozen top's
  release run was stopped by the out-of-memory killer.
* Six ECO checks needed the second invocation (section 1); a make from an
  empty folder at ``9d62834`` or later has the rule and was not run again
  from empty.
