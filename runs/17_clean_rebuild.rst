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

2.3 Top
-------

The top's tree, built without the root non-default rule, and its
detailed route (0 markers in 2,524 s, run 14's took 5,111 s) are this
run's. Its ECO stage and sign-off follow the front end's.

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
