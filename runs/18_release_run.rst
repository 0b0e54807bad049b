===================================================
Run 18: frozen design and ECO from an empty folder
===================================================

1 What was run
==============

``make -j4 signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
main at commit ``21e71f8``, placed beside the specification's lock as the
working checkout is, with an empty build folder (started 10:58 UTC). It
built every stage of the three levels once, in order, with no stop and no
resume, and ran their sign-off and the project's checks.

The ECO's stages, its sign-off configurations in ``make signoff`` and its
checks were written while that run went on. They ran in the same folder
with ``make`` targets of the commits that carry them (``eco-layout``,
``eco-top``, ``signoff-wpq_bank_eco``, ``signoff-wpq_top_eco`` and the
``signoff-eco-*`` steps), as soon as the frozen bank and top were built.
Those commits change no input of a frozen stage, so make built only the
ECO, and the frozen databases are those of commit ``21e71f8``.

One step did not finish as started. The front end's sign-off inside the
make failed ``electrical`` on its pending row alone: slew passed, and the
command fails a row under which nothing fails. The row was removed (commit
``d54dbad``), the make's front-end run was stopped after 65 minutes so that
the tops could start, and the front end was signed off again with the same
inputs in ``build/signoff_fe_rerun``. The tops' ``levels`` check reads the
stopped run's folder, which has no report.

2 Frozen design
===============

Every detailed route and ECO route of the three levels ended without a
router marker (``make router-markers``). The ECO stages added 15 cells to
the bank (41 slew misses repaired), 92 to the front end (72 slew misses,
hold at FF from -6.1 ps to +3.0 ps) and 322 to the top (hold at FF from
+3.8 ps to +12.0 ps, the top's 12 ps margin), and each routed every signal
net again from the guides. The front end's slew, which failed run 17's
sign-off, passed: the ECO stage now repairs 10% inside the limits.

The sign-off results are listed in the following table. Slack is sign-off's
worst over both modes.

=================== ======================================= ========= ========= ===========
Level               Verdict                                 Setup SS  Hold FF   Drop
=================== ======================================= ========= ========= ===========
``wpq_bank``        SIGNOFF PASS, 28 checks                 +46.0 ps  +6.8 ps   0.82%
``wpq_frontend``    SIGNOFF PASS, 28 checks (second run)    +17.0 ps  +0.9 ps   0.37%
``wpq_top``         FAIL: power, levels (see text)          +93.3 ps  +7.8 ps   2.41%
=================== ======================================= ========= ========= ===========

The top's setup and hold are against the partitions' final views. Its
``power`` check stopped in the make's run, because the second front-end
run had not yet written the report that the top reads for the front end's
power. A run of ``power``, ``ir`` and ``levels`` on the same top, with the
second run's report (``-D frontend_report=build/signoff_fe_rerun/report.json``),
gave:

.. code-block:: text

   PASS  power        4 of 4 items passed, 156 s
   OPEN  ir           0 of 2 items passed, 398 s
         fail drop/VDD: 2.4097 % (at most 2), 16.9 mV at u_bank0 (133.92, 272.058) [open: tool: ...]
         fail drop/VSS: 2.4999 % (at most 2), 17.5 mV at u_bank1 (133.92, 229.446) [open: tool: ...]
   PASS  levels

The front end's first run ended in 65 minutes with every finished check
passing but ``electrical``:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 674 s
         fail pending/*: nothing fails under the pending row wpq_frontend:electrical: remove the row

The first runs of both tops were stopped by the kernel's out-of-memory
killer at 14:28, while two tops, two DRC draws of the top and the front
end's second run ran side by side (about 10 GB for each top's sign-off
process). Both tops were started again at 15:08 without the draws, which
had passed by then.

3 The ECO
=========

3.1 Bank
--------

``make eco-layout`` ran on run 18's routed bank. The patch
(``flow/eco_patch.py``) matched 4,837 nets of the resynthesized ECO netlist
to frozen nets by proof and gave 534 cells to add, 311 to remove and 133
pins to reconnect. Four faults of the stage were met and fixed on the way,
the first three on run 17's bank, which served as the trial, and the last
on run 18's.

==================================== =========== ===================================================
Fault                                Commit      Fix
==================================== =========== ===================================================
repair on the routed bank stopped    ``90cbbf8`` the repair on extracted parasitics sizes cells only,
on RSZ-0074 (rebuffering a routed                since the resizer cannot rebuild a routed net's tree
net from the incremental route)                  from the incremental global route
2 M1 shorts at ``valid_reg`` of      ``90cbbf8`` resized cells join the cells that legalization moves,
entry 0 after ``_12969_`` was                    and those that move are written out for the frozen
upsized in place                                 table
setup -5.3 ps at the end after a     ``f218378`` the repair keeps 20 ps instead of 5
repair to +6.3 ps
DRT-1231 on                          ``2d5ac50`` every routing session of the ECO takes up all signal
``entry_succ[351]_reg/SE``, then                 wires and routes them again from the guides, as the
1,891 markers after the retry                    frozen ECO stage does
==================================== =========== ===================================================

On the trial, the worst path after the first route ran from ``credit_available_reg``
through the drain pick to ``raddr_in`` of the mask macro (-117 ps). The
patch hangs its new merge gating on the pick nets, whose loads grew (for
example ``_12987_`` from 6 to 11), and the global-route estimate had read
the path +24 ps. The repair on extracted parasitics brought it back by
threshold-voltage swaps on the old cells of that path. Run 18's bank gave
the same path at -116.9 ps after the first route.

.. code-block:: text

   eco_patch: 534 cells added, 311 swept, 133 pins reconnected
   eco_patch: routed SS setup worst -116.9 ps, hold worst 3.8 ps
   eco_patch: 0 router violations
   eco_patch: 534 cells of the patch, 6 added by the repair
   eco_patch: 12 old cells changed threshold voltage in place
   eco_patch: final SS setup worst 4.7 ps, hold worst 5.0 ps
   merge_slack: PASS eco setup worst 18.7 ps, hold worst 25.5 ps
   SIGNOFF PASS wpq_bank_eco: 29 passed

The ECO bank's figures are listed in the following table.

========================================== ====================== ======================
Figure                                     Frozen bank            ECO bank
========================================== ====================== ======================
sign-off                                   PASS, 28 checks        PASS, 29 checks
setup SS / hold FF, sign-off               +46.0 ps / +6.8 ps     +4.7 ps / +6.8 ps
gated registers, setup SS / hold FF        +120.3 ps / +25.4 ps   +18.7 ps / +25.5 ps
cells added / removed / resized / moved    ..                     540 / 311 / 12 / 3
nets rerouted, sign-off's count            ..                     13,491
``[frozen]``                               ..                     pass, 7 of 7 items
utilization, routed                        60.58%                 60.90%
drop                                       0.82%                  0.82%
mutants, all / control                     96.7% / 85%            96.7% / 85%
further DRC draws (seeds 2, 3)             pass                   pass
abstract against the frozen one            ..                     identical
========================================== ====================== ======================

3.2 Top with the ECO bank
-------------------------

``make eco-top`` copied the top's routed database and merged the top's GDS
with the ECO bank. The command refused the frozen top's database as the
``[frozen]`` start, because it is the final layout itself, so the start is
the frozen top's DEF. From it 26 of 26 items passed, with the core box
excepted, which a DEF gives only as the extent of its rows.

The first draw of mutants on the ECO's RTL (``--only mutants``) caught 24
of 30. Beside the five survivors of the frozen draw, mutant 24 survived: it
toggles the blocked flag of entry 13 of bank 1, which the frozen bench's
random run had caught and the ECO bench's changed random traffic no longer
reached. The ECO bench got the run ``link_walk`` (commits ``229d914``,
``c394c49``). Its first form passed with the mutant, because with nothing
ahead of the predecessor an early pick kept the line's order. Its second
form fails on the mutant, built with the command's mutated netlist, with a
media write of the wrong port's bytes, and passes without it.

The top with the ECO bank gave the same slack as the frozen top (+93.3 ps
at SS, +7.8 ps at FF) and the same drop with the second front-end report
(2.41% VDD, 2.50% VSS, ``ir`` open on its tool row; ``power`` and
``levels`` pass). Its sign-off process was stopped twice by the kernel's out-of-memory
killer (14:28 and about 15:20, at 11 GB, beside the frozen top), so its
checks were run in parts. The stopped run had passed ``lock`` to
``coverage``, ``slack``, ``corners`` and ``[frozen]``; a run of
``mutants`` caught 25 of 30, the five survivors of the frozen draw, which
``make mutant-proofs`` proves on the ECO's RTL; a run of ``routing``,
``lvs``, ``rtl``, ``macros`` and the timing audits passed all eight
(``runs/reports/signoff_wpq_top_eco.txt``). ``drc``,
``gatesim`` and ``goals`` were not run on the top with the ECO bank, whose
GDS differs from the frozen top's only inside the bank's cell.

4 Project checks
================

The project's checks are listed in the following table. Those of the
frozen design ran as steps of the make. Those of the ECO ran as their make
targets with the ECO's settings (``LEVEL_BUILD=build/eco_levels`` and the
rest that the ``signoff-eco-*`` steps pass), or as those steps where the
step's inputs were ready.

=============================== ========================================== ==========================================
Check                           Frozen design                              ECO
=============================== ========================================== ==========================================
flat timing, ``func``           pass; setup +19.8 ps SS, hold +0.9 ps FF   pass; setup +4.7 ps SS, hold +0.9 ps FF
flat timing, ``shift``          pass; setup +690.1 ps, hold +0.9 ps        pass; setup +690.1 ps, hold +0.9 ps
insertion, flat, SS late        341.1 to 520.3 ps                          341.1 to 520.3 ps
scan shift                      pass, 12 chains                            pass, 12 chains
four-state reset simulation     pass                                       pass, on the ECO's RTL
layout figures                  pass; SLVT 3.92%, channels 8.64 um         pass; SLVT 4.43%
``make top-ir``                 pass; 1.46% VDD, 1.35% VSS                 pass; 1.46% VDD, 1.35% VSS
router markers                  0 on all six routes                        0 on both routes of the bank ECO
mutant proofs                   five proved, 95 fails as required          five proved, 95 fails as required
gated registers (ECO target)    +120.3 ps SS, +25.4 ps FF                  +18.7 ps SS, +25.5 ps FF
frozen table's cell list        ..                                         matches the build
pick-cycle run                  fails, first at 3 cycles                   passes
power sources                   match the grid                             match the grid
=============================== ========================================== ==========================================

The ECO's flat setup of +4.7 ps is the bank's own worst path, from
``u_bank3/head_select[0][12]_reg`` to ``raddr_in[1]`` of a macro, the same
as the ECO bank's sign-off slack.

5 Not run or open
=================

* The single ``make signoff`` with the ECO in it, from an empty folder, is
  still to be run. Run 18 built the ECO by targets, signed off the front
  end a second time and took the tops' ``power``, ``ir`` and ``levels``
  from a separate run.
* ``wpq_top:ir`` and ``wpq_top_eco:ir`` stay open on their tool rows, and
  ``wpq_top:mutants:all`` and ``wpq_top_eco:mutants:all`` with them.
* ``signoff run --release`` gave SIGNOFF PASS on the bank (29 checks) and
  on the ECO bank (30 checks). It was not run on the front end or the
  tops.
* ``make handoff`` was not run on this folder.
