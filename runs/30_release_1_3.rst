==============================================================
Run 30: the grade's threshold-voltage swap stage and its top
==============================================================

1 What was run
==============

Run 30 takes on the 1.0 GHz grade in its own clone (commit ``fe50442``
with main's grade files, as in runs 28 and 29), with the stage of
commits ``70520ee`` and ``a949089`` (section 2) and main's
``signoff/pending``. The 850 MHz design and its ECO were not built again;
their results are runs 27 to 29's.

In the grade's folder, ``make $(cat settings.txt) NUM_CORES=8
build/wpq_top/final.gds build/wpq_top/final.odb
build/wpq_top/scan_chains.txt build/wpq_top/layout_final.png`` ran the
front end's new stage, its finish stage, GDS and final views, then the
top's ECO stage, the new stage on the top, its finish stage and GDS
(05:22 to 06:34 UTC). The front end's sign-off (``make
signoff-wpq_frontend_1ghz NUM_CORES=5 SIGNOFF_FLAGS=--record``) and both
its further DRC draws followed; the top had a partial sign-off run and its
``--seed 2`` draw (sections 3 and 4).

2 The threshold-voltage swap stage
==================================

The front end's ECO stage repairs setup to +30.1 ps on its own extraction
and then routes every signal net again; run 29's sign-off found -9.2 ps
at SS on 10 endpoints behind two ``BUFx5`` of 36 and 54 loads. The new
stage (``flow/vt_swap.tcl``, ``FINISH_PRE_TCL_wpq_frontend`` and
``FINISH_PRE_TCL_wpq_top`` among the grade's settings) runs between the
ECO stage and the finish stage. It extracts the rerouted wires, takes
every path below 15 ps of setup slack at SS, and swaps each LVT logic
cell on it for its SLVT twin, which has the same layout but for the
threshold implant, so no wire moves. Flops, clock gates and the clock
tree stay LVT, and a cell whose output has less than 15 ps of hold slack
at FF keeps its threshold.

On the front end:

.. code-block:: text

   vt_swap: before SS setup worst -9.2 ps, hold worst 13.8 ps
   vt_swap: before FF setup worst 135.8 ps, hold worst 4.9 ps
   vt_swap: round 1, 34 paths below 15 ps, 86 cells swapped
   vt_swap: after SS setup worst 25.7 ps, hold worst 13.8 ps
   vt_swap: after FF setup worst 137.9 ps, hold worst 4.9 ps
   vt_swap: 86 cells swapped, 0 kept for hold

The stage's -9.2 ps before its swaps is sign-off's figure of run 29. The
86 cells are 16 ``OA21x2``, 16 ``NAND2x1``, 14 ``OAI21x1``, 10
``OA222x2``, 17 buffers (``place1000`` and ``place1002`` among them) and
13 other gates (``build/wpq_frontend/7_3_vt_swap.txt`` in the grade's
folder).

The first build of the stage wrote its database from the session that
had extracted the wires. The extractor rewrites each net's wire in its
own order, and the DEF, and so the GDS, written from that database
lacked 23 M2 shapes that the database held: the front end's first
sign-off run of this run failed ``lvs`` on ``gds/wires`` (23 shapes, all
over scan flops) and was stopped. The stage now writes the list of its
swaps, and a second session, which extracts nothing, applies the list by
``swapMaster`` to the ECO stage's database (commit ``a949089``). The
front end's DEF then has the ECO stage's ``NETS`` section byte for byte.

On the top the stage found 2 paths below 15 ps with no LVT logic cell
of the top's own to swap, and swapped nothing (section 4).

The swaps change the front end's final views only at ``bk_dr_valid[1]``,
whose input reaches a swapped path: its setup arcs by up to 21.6 ps at SS
and 1.8 ps at FF, its hold arcs by up to 1.7 ps at FF. The LEF is
unchanged.

3 The front end's sign-off
==========================

``wpq_frontend_1ghz`` (``make signoff-wpq_frontend_1ghz NUM_CORES=5
SIGNOFF_FLAGS=--record`` in the grade's clone, 05:34 to 08:08 UTC):

.. code-block:: text

   SIGNOFF PASS wpq_frontend_1ghz: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record

Setup +27.1 ps at SS (run 29: -9.2 ps), hold +3.8 ps at FF; drop 0.37%;
port-register skew 16.3 ps; clock-pin slew 39.0 ps; workload power
42.1 mW. The setup row of run 29 was taken out of ``signoff/pending``
before the run. The run wrote its figures to ``runs/signoff.csv``
(``--record``).

Both further DRC draws of the front end pass (``--seed 2`` and ``--seed
3``, 06:34 to 07:25 UTC, 1,062 s and 1,036 s).

4 The top
=========

The top's ECO stage (05:34 to 06:30 UTC, 3,357 s) read the front end's
new final views:

.. code-block:: text

   eco: before repair SS setup worst -1.7 ps, hold worst 9.7 ps
   eco: before repair FF setup worst 156.2 ps, hold worst -1.4 ps
   eco: after repair SS setup worst 5.5 ps, hold worst 23.7 ps
   eco: after repair FF setup worst 160.2 ps, hold worst 12.0 ps
   eco: 614 cells added, 8 resized
   eco: 0 router violations

and the swap stage after it, on the rerouted wires:

.. code-block:: text

   vt_swap: before SS setup worst 4.6 ps, hold worst 24.3 ps
   vt_swap: before FF setup worst 159.7 ps, hold worst 11.1 ps
   vt_swap: round 1, 2 paths below 15 ps, 0 cells swapped

The top's full sign-off run needs the front end's finished run (its
``levels``, ``power`` and ``ir`` checks read the front end's report), and
the front end's run, whose ``exceptions`` check takes about three hours,
ended too late in the session for the top's run after it. A partial run
(``signoff run signoff/wpq_top_1ghz.toml -j 4 --only
slack,electrical,ir,power,lvs,grid,placement,clocks,corners,parasitics,routing
--out build/signoff_preview/wpq_top_1ghz``, 06:34 to 07:25 UTC) ran
beside the front end's:

.. code-block:: text

   SIGNOFF FAIL wpq_top_1ghz (not signed off): 9 passed; failed: power, ir;
     not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
     structure, crossings, frozen, macros, antenna, drc, sdc, constrained,
     exceptions, rebuilt, levels, goals, faults, record

``slack``, ``electrical``, ``clocks``, ``lvs``, ``routing``, ``grid``,
``placement``, ``corners`` and ``parasitics`` pass: against the
partitions' views, setup +13.8 ps at SS and hold +11.1 ps at FF
(``shift``: +688.8 ps and +11.1 ps), port-register skew 45.2 ps.
``power`` and ``ir`` could not run, since the front end's report was not
yet written (``macro.report: there is no file
build/signoff/wpq_frontend_1ghz/report.json``); the top's drop, whose VSS
row stands in ``signoff/pending`` from run 25, was therefore not measured
again.

The top's full sign-off run (``make signoff-wpq_top_1ghz
SIGNOFF_FLAGS=--record``) began at 08:36 UTC, once the front end's run
had passed, with ``signoff/pending`` holding only the ``mutants`` tool
rows: run 25's rows of its drop on VSS and of ``levels`` were taken out,
since the front end now passes and the banks draw 62.2 mW against
77.1 mW. The top's ``--seed 2`` draw began at 07:25 UTC.
The session ended while that run was in progress, and the grade's build
folder was lost with its machine. Its log, read last at 09:13 UTC, showed
``slack`` (36 of 36 items), ``power``, ``ir`` (2 of 2), ``exceptions``,
``clocks`` and ``sdc`` passed, and ``mutants`` open on its tool row;
``drc``, ``lvs`` and ``levels`` had not reported. The run's verdict, its
figures (drop on each rail, workload power) and the result of the
``--seed 2`` draw were never read, so none of them is known. Not run for
the grade's top: the ``--seed 3`` draw, flat timing, ``make top-ir``, the
mutant proofs and its hand-off views.

5 The project's checks
======================

The grade's checks that read no sign-off run ran by their ``make
signoff-1ghz-CHECK`` steps in the grade's clone, with make told to take the
three sign-off runs as they stood (``-o`` on their status files), since
the top's run had not been made:

======================== ============= ==================================================
Step                     Status        Result
======================== ============= ==================================================
``1ghz-scan-shift``      passes        12 chains through the grade's ``wpq_top``, 9,106
                                       cycles at 10 ns
``1ghz-reset-xsim``      passes        every ``host_wr_ready`` high 55.7 ns after the
                                       release
``1ghz-router-markers``  passes        0 on every route, both ECO stages' reroutes
                                       included
``1ghz-layout-figures``  passes        SLVT 4.03% of 191,192 cells (bank 4.91%, front
                                       end 2.23%, top 5.88%) against 32%; utilization
                                       bank 60.86%, front end 67.04%; widest channel
                                       8.64 um
``1ghz-dropin``          passes        the top's outline and pins, the bank's outline and
                                       952 pins and the front end's outline and 6,404
                                       pins equal the 850 MHz ones
``1ghz-power-sources``   passes        the top's configuration matches its grid's feed
                                       points
======================== ============= ==================================================

Flat timing, ``top-ir`` and the mutant proofs read the top's sign-off
run, and did not run.

6 Notes
=======

- A command meant to stop the front end's first sign-off run also
  stopped the top's make at 05:21 UTC, 51 minutes into its ECO stage; the
  stage ran again from its start.
- The top's make, started at 05:22, found the front end's final
  database out of date and built its swap stage, finish stage, GDS and
  views, while a second make in the same folder built the same targets
  from the same inputs. Both wrote the same files; the front end's
  sign-off read them after both had ended, and its ``lvs`` check found
  the GDS equal to the database.
- The top's full sign-off, its ``--seed 3`` draw and the grade's own
  checks that read the top's sign-off run (flat timing, ``top-ir``,
  mutant proofs) remain.
