===================================================================
Run 29: the top's hold repair with the views' late derate taken out
===================================================================

1 What was run
==============

Run 29 takes on run 28's build of the 850 MHz design in the same clean
clone (commit ``0039532``, whose frozen levels were built at ``370f415``),
with ``flow/eco_wpq_top.tcl`` of commit ``b352794`` (section 2). Make
found only the top's ECO stage and what follows it out of date:
``make NUM_CORES=8 build/wpq_top/final.gds build/wpq_top/final.odb
build/wpq_top/final.def build/wpq_top/scan_chains.txt
build/wpq_top/layout_final.png eco-top`` ran the top's ECO stage, its
final stage and the top with the ECO bank (21:30 to 22:53 UTC on
2026-12-28). The bank, the ECO bank and the front end were not built
again, and their sign-off runs of run 28 stand. The sign-off runs of both
tops and the top's two further DRC draws followed, by their make targets
with ``SIGNOFF_FLAGS=--record`` (section 3); the project's checks ran
after them (section 4).

The 1.0 GHz grade was taken on in its own clone (commit ``fe50442`` with
main's grade files, as in run 28): its front end's views were written
again, since the TT view was missing, and its sign-off run (section 5).

2 The views' late derate
========================

Flat timing of run 28 missed hold at FF by 0.1 ps on
``u_frontend/ms_mask[50]_reg`` into the top's
``g_media[0].u_media.buffer_entry[0][562]_reg``, where the top's
sign-off, against the partitions' views, read +8.2 ps. OpenSTA on run
28's routed top, with the FF views and the sign-off run's parasitics,
gave the path:

.. code-block:: text

   123.5  clock network delay to u_frontend/clk_core (propagated)
   191.8  u_frontend/clk_core -> u_frontend/ms_mask[50] (wpq_frontend), 7.3 fF
     2.7  wire to the register's D pin
   307.3  clock at the register, 8.0 uncertainty, -8.7 reconvergence,
          3.4 hold time: required 309.9, arrival 318.0, slack 8.2

The front end's FF view gives that output about 203 ps at 7.3 fF, and the
top's early derate of 0.95 makes it 191.8 ps; the front end's netlist,
early-derated, gives 183.0 ps. The view is written in a session with the
front end's own constraints, whose derate is early 0.95 and late 1.05,
and the timing-model writer keeps each output's late arrival, so the arc
is 1.05 times the un-derated delay (about 193 ps), in every corner's view.
At the top, hold against the views therefore reads about 5% of a
partition's clock-to-output better than flat timing.

The top's ECO stage now reads the partitions' arcs with an early derate
of 0.95 / 1.05 (``set_timing_derate -early -cell_delay`` on the library
cells ``wpq_bank`` and ``wpq_frontend``) before its hold repair. On run
28's top, the same query with that derate gives the output at 182.7 ps
and the path -1.0 ps. The margin stays 12 ps. The sign-off configuration
and the top's SDC are unchanged, so sign-off at the top still reads the
views as written; flat timing judges the paths across the partitions'
edges.

3 The top's ECO stage and sign-off
==================================

The ECO stage (21:31 to 22:50 UTC, 4,738 s, detailed route 1 h 8 min
with a peak of 25.9 GB):

.. code-block:: text

   eco: before repair SS setup worst 87.5 ps, hold worst 10.8 ps
   eco: before repair FF setup worst 293.3 ps, hold worst -4.2 ps
   eco: after repair SS setup worst 87.5 ps, hold worst 25.9 ps
   eco: after repair FF setup worst 293.3 ps, hold worst 12.0 ps
   eco: 421 cells added, 0 resized
   eco: wires of 44069 more nets taken up, every signal net is routed again
   eco: 0 router violations

Run 28's stage, against the same views without the derate, read hold
+4.2 ps at FF before its repair and added 217 cells.

``wpq_top`` (``make build/signoff_status/wpq_top``, 23:26 to 00:42 UTC):

.. code-block:: text

   SIGNOFF OPEN wpq_top (not signed off): 28 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, faults, record

Against the partitions' views, setup +89.5 ps at SS and hold +7.9 ps at
FF; port-register skew 45.2 ps; drop 1.38% VDD and 1.48% VSS against
2.0%; workload power 267.3 mW. ``mutants`` leaves the five survivors of
run 28 (10, 14, 15, 17, 21), and its tool row stands.

``wpq_top_eco`` (``make build/signoff_status/wpq_top_eco``, 00:42 to
02:08 UTC):

.. code-block:: text

   SIGNOFF OPEN wpq_top_eco (not signed off): 29 passed; open: mutants;
     not applicable: antenna, rebuilt, faults, record

``[frozen]`` passes 26 of 26 items (the outline excepted, as listed);
against the partitions' views setup +89.5 ps at SS, hold +7.9 ps at FF;
drop 1.38% VDD, 1.48% VSS; workload power 267.5 mW. ``mutants`` leaves
the same five survivors on the ECO's RTL, 25 of 30 caught and 20 of 20
in control, and its tool row stands.

The top's two further DRC draws ran beside the sign-off runs: ``--seed
2`` by its make target (23:26 to 01:13 UTC, 6,425 s) and ``--seed 3`` by
the same command as the make recipe, started by hand at 23:43 so that
both draws would end within the session, with its exit status written
where make keeps it (23:43 to 02:32 UTC, 10,115 s). Both draws pass. Both
top runs' own DRC windows pass as well (173 of 864 windows each).

The sign-off runs wrote their figures to ``runs/signoff.csv``
(``--record``); the tops' rows there are this run's.

4 The project's checks
======================

Each check ran by its ``make signoff-CHECK`` step on this build, which
keeps its exit status under ``build/signoff_status``, after the sign-off
run that it reads: the frozen design's from 01:02 UTC and the ECO's from
02:09 UTC. The mutant proofs read nothing that this run changed, and
their steps stand from run 28.

======================== ============= ==================================================
Step                     Status        Result
======================== ============= ==================================================
``flat-timing``          passes        ``func``: setup +23.0 ps at SS, hold +17.0 ps at
                                       SS, +1.1 ps at FF; ``shift``: setup +690.0 ps,
                                       hold +1.1 ps at FF; insertion 343.3 to 532.7 ps
                                       against 595; port-register skew 43.4 ps at SS and
                                       26.6 ps at FF
``eco-flat-timing``      passes        setup +17.2 ps at SS (``u_bank0``'s
                                       ``g_entry[55].u_entry.valid_reg``, the ECO's own
                                       path), hold +1.1 ps at FF; insertion 343.0 to
                                       532.7 ps
``scan-shift``           passes        12 chains through ``wpq_top``
``eco-scan-shift``       passes        12 chains through the top with the ECO bank
``reset-xsim``,          pass          every ``host_wr_ready`` high 55.7 ns after the
``eco-reset-xsim``                     release
``layout-figures``,      pass          SLVT 4.03% (ECO 4.12%) against 32%; utilization
``eco-layout-figures``                 bank 60.70%, front end 62.44%; widest channel
                                       8.64 um
``top-ir``,              pass          1.39% VDD, 1.32% VSS on both designs, each
``eco-top-ir``                         partition's power drawn where it is drawn
``router-markers``       passes        0 on every route, the top's ECO stage included
``power-sources``        passes        both tops' configurations match the grid's feed
                                       points
``eco-merge-timing``     passes        gated registers: frozen +142.8 ps / +25.4 ps,
                                       ECO +17.2 ps / +25.3 ps (SS setup / FF hold)
``eco-router-markers``,  pass          run again on their make targets; they read
``eco-frozen-except``,                 nothing that this run changed and give run 28's
``eco-directed``,                      results
``eco-directed-frozen``
======================== ============= ==================================================

The worst hold at FF is now inside the front end, on a shift hop between
two of its input entries (``g_port[3].u_input.entry[0][588]_reg`` to
``entry[0][248]_reg/SI``), +1.1 ps, as in the front end's own sign-off;
no path from a partition's pin reads less.

5 The 1.0 GHz grade
===================

The grade's front end had its final database and GDS from run 28, but
its TT view was not written before that session ended, and make took the
abstract as up to date. The abstract was moved aside and make wrote the
three views again, one session a corner (21:28 to 21:42 UTC).

``wpq_frontend_1ghz`` (``make signoff-wpq_frontend_1ghz NUM_CORES=5
SIGNOFF_FLAGS=--record`` in the grade's clone, 21:28 to 00:41 UTC):

.. code-block:: text

   SIGNOFF FAIL wpq_frontend_1ghz (not signed off): 26 passed; failed: slack;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.009218 ns (at least 0), g_port[0].u_input.entry[0][288]_reg/QN
     to bk_wr_addr[87]_reg/D; 10 of 37643 endpoints miss, by 0.03282 ns in all

Hold is +3.8 ps at FF, and no pin is over the slew limit, so run 25's
hold and slew rows are removed from ``signoff/pending``. The drop is
0.37%, port-register skew 16.3 ps, workload power 42.1 mW. The failing
path runs from an input entry's register through ``place1002`` and
``place1000`` (``BUFx5``, 36 and 54 loads, 142 and 116 ps at SS) and an
``OA222x2`` (148 ps on the slow edge) into the bank write address
register. The front end's ECO stage had repaired setup to +30.1 ps on its
own extraction before it routed every net again (run 28). The setup miss
was written to ``signoff/pending`` during the run, which had read the
file at its start, so the run says FAIL where the row would make it OPEN.
A stage after that reroute that swaps cells on the failing paths to a
faster threshold voltage in place, and routes nothing, would close it; it
is not built.

Both further DRC draws of the grade's front end pass (``--seed 2`` and
``--seed 3``, 00:43 to 01:22 UTC, 2,260 s and 2,310 s).

The grade's top ECO stage was started at 21:45 UTC beside the 850 MHz
top's. At 22:29 the 850 MHz top's detailed route held 25.6 GB and the
machine had 3 GB left, so the grade's stage was stopped; with the 850 MHz
tops' sign-off runs and draws after it, it did not run again in this
run. The grade's top and its sign-off remain.

6 Notes
=======

- ``make signoff`` was not run once more at the end of this run: its own
  checks are phony steps that run again each time, and that did not fit
  in the session after the last draw. Every
  step that this run's changes reach ran by its own ``make
  signoff-STEP`` target, whose status file ``make signoff`` reads; the
  other steps' status files are run 28's.
- ``make signoff`` does not order ``make eco-frozen-except-update``,
  which writes the ECO bank's frozen table's list; the ECO bank was not
  built again, and its list is run 28's.
- The top's ECO stage peaks at 25.9 GB in its detailed route, so two tops'
  ECO stages do not fit side by side on this machine (48 GB).
- The grade's front end's sign-off run read ``signoff/pending`` at its
  start, before its setup row was written (section 5).
- ``make handoff`` wrote both sets of hand-off views again from this
  build (27 files each, 965 MB for the frozen design and 975 MB for the
  ECO, 02:18 UTC).
