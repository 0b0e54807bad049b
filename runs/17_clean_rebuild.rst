==============================================
Run 17: every level from an empty build folder
==============================================

1 What was run
==============

``make -j4 signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
main, placed beside the specification's lock as the working checkout is,
with an empty build folder. It started at commit ``c3fc7a9`` (05:30 UTC).
Three faults stopped or failed parts of it. Each was fixed in the flow,
the clone was brought to the fixing commit, and ``make`` went on in the
same build folder, so that only the stages whose scripts had changed were
built again:

============================= =========== =====================================================
Fault                         Commit      Stages built again
============================= =========== =====================================================
bank slew at sign-off         ``fed515b`` the bank from its ECO stage on, and its sign-off
front-end ECO route markers   ``960bed3`` every level's ECO stage (stopped, see 2.2)
same, second fix              ``82a0d88`` every level's ECO stage and everything after it
============================= =========== =====================================================

Everything before the ECO stage (synthesis, scan, floorplan, grid,
placement, tree, global and detailed route of all three levels) was built
once, from the empty folder, by commit ``c3fc7a9``. The run is therefore
not the single clean run that the sign-off record needs, and the next such
run starts from the final commit.

2 Findings and fixes
====================

2.1 Bank slew
-------------

The bank's sign-off failed ``electrical``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 368 s
         fail slew/func/SS: 41 pins over; worst _16798_/B 0.3667 ns (at most 0.32)

Every pin over the limit was on ``net1227``, which the placement buffer
``place1227`` (``BUFx6f``) drives to 69 loads. The middle pins, 2.6 um west
of run 15's, gave the bank a different placement. The bank's ECO stage now
runs ``repair_design`` on the routed wires (4 cells added, 41 misses to 0),
and the bank's sign-off then passed with 28 checks, the locked outline goal
included.

2.2 Front-end ECO route
-----------------------

The front end's ECO stage added 89 cells (hold at FF from -6.7 ps to
+3.0 ps on the stage's own extraction) and met DRT-1231 once, on
``g_port[2].u_input.entry[0][779]_reg/SE``. Its route then stopped at 99
markers (42 shorts, 42 end-of-line keep-out, 6 end-of-line spacing, 6
metal spacing, 3 cut) for 60 iterations, 41 of them within 10 um of the
west edge and the rest spread over the block. The nets that the markers
name are nearly all flop outputs that no edit touched, routed by the
detailed-route stage, which had ended with none. Taking up the wires of
the 82 signal nets that the markers named and routing again gave the same
99. The ECO stage now takes up every signal wire after its incremental
global route and routes the whole level again from the guides, as the
detailed-route stage does.

With every net routed again, the front end's ECO route ended with no
marker in 1,813 s, the bank's in 637 s and the top's in 1,589 s, and none
of the three met DRT-1231. The stage's retry on that error was taken out
afterwards (commit ``4f85c56``).

2.3 Top
-------

The top's tree, built without the root non-default rule, and its detailed
route (0 markers in 2,524 s, where run 14's took 5,111 s) are this run's.
Its ECO stage repaired hold to the 12 ps margin against the partitions'
final views: 337 cells, FF hold from +3.8 ps to +12.0 ps on the stage's own
extraction.

2.4 Front-end slew after the ECO route
--------------------------------------

The front end's ECO stage repaired slew on the extraction of the wires it
then took up, and the new route left 15 pins over the limit at FF:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 533 s
         fail slew/func/FF: 15 pins over; worst _49052_/A2 0.3386 ns (at most 0.32)

The ECO stage now repairs slew and capacitance 10% inside their limits
(commit ``058abf5``). That was not built in this run.

3 Figures
=========

Figures at each stage, SS setup and FF hold in ps from the stages' own
timing:

========== ============= =========== ============= ========= =========
Level      Stage         SS setup    FF hold       Overflow  Markers
========== ============= =========== ============= ========= =========
bank       tree          +52.3       +9.0          ..        ..
bank       global route  +23.4       -2.1          0         ..
bank       detail route  ..          ..            ..        0
front end  tree          +9.4        +3.6          ..        ..
front end  global route  -2.0        -3.9          0         ..
front end  detail route  ..          ..            ..        0
top        tree          +87.3       +6.9          ..        ..
top        global route  +71.9       +1.8          0         ..
top        detail route  ..          ..            ..        0
========== ============= =========== ============= ========= =========

4 Sign-off
==========

``signoff run`` with every check, on the final layouts of this run:

============ ================================================ ============= ============
Level        Verdict                                          Setup SS      Hold FF
============ ================================================ ============= ============
bank         SIGNOFF PASS, 28 checks (outline goal included)  +41.6 ps      +5.8 ps
front end    SIGNOFF FAIL, 26 checks pass, ``electrical``     +16.8 ps      +0.9 ps
top          no verdict, see below                            +93.3 ps      +7.6 ps
============ ================================================ ============= ============

The drops inside the partitions were 0.82% (bank) and 0.37% (front end).
Sign-off's DRC with two more draws of windows (``--seed 2`` and ``--seed
3``) passed on the bank and the front end. On the top both extra draws passed
(4,624 s and 4,559 s beside the other runs).

The top's run inside ``make signoff`` waits for the partitions' finished
reports and started at 09:40; it was still running when the results were
landed. A second top run with every check, started at 08:54 so as to read
its figures early, passed ``lock``, ``design``, ``size``, ``structure``,
``equiv``, ``crossings``, ``placement``, ``grid``, ``bench``, ``power``,
``coverage``, ``macros``, ``routing``, ``rtl``, ``gatesim``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``clocks``,
``exceptions``, ``constrained``, ``sdc`` and ``lvs``, and left the two tool
rows open:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1026 s
         fail drop/VDD: 2.4089 % (at most 2), 16.9 mV at u_bank0 (133.92, 272.058)
         fail drop/VSS: 2.4811 % (at most 2), 17.4 mV at u_bank1 (133.92, 229.446)
   OPEN  mutants      1 of 2 items passed, 3552 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

It was stopped before ``drc`` and ``levels`` to free the machine for the
make's own runs.

5 Own checks
============

``make signoff`` ran the four-state reset simulation, the power sources,
the mutant proofs and the router markers, which passed (every route ended
with no marker; mutants 10, 14, 15, 20 and 29 proved, 95 failed as it
must). The rest were run by hand on this run's layouts beside it:

* ``make flat-timing`` in ``func`` and ``shift`` (the target ran ``func``
  only at the run's commit): every check passes at SS and FF. In ``func``
  setup is +21.3 ps at SS and hold +0.8 ps at FF
  (``host_wr_addr[7]`` into ``g_host[0].u_host.hs_addr[7]_reg``), the
  front end's media data into the top's media buffer +14.6 ps at SS, and
  the insertion 337.5 to 518.7 ps against 595 ps. Port-register skew is
  45.1 ps at SS and 29.0 ps at FF.
* ``make layout-figures``: SLVT 3.89%, utilization 60.57% (bank) and
  62.43% (front end), widest channel 8.64 um.
* ``make top-ir`` on the early top run's drop inputs: 1.458% VDD and
  1.347% VSS against 2.0%.

The scan shift was not run on this run's netlists.

