===================================================================
Run 28: the bank ECO's tap buffers chosen by timing, and sign-off
===================================================================

1 What was run
==============

Run 28 takes on run 27's build of the 850 MHz release in the same clean
clone, whose frozen levels were built at commit ``370f415`` and whose ECO
stage ran at ``9e78e7a``. The clone was brought to commit ``0039532``,
which changes only the bank ECO's placement stage (section 2), and the ECO
bank was built again from its patch by ``make eco-layout`` (07:13 to 09:00
UTC, beside the other runs below). The frozen bank, the front end and the
top were not built again. The sign-off runs were then started one level at
a time by their make targets with ``NUM_CORES=3`` or ``4`` and
``SIGNOFF_FLAGS=--record`` (section 3).

Commit ``e4992ce`` after it changes only a line of the ECO stage's log
(the count of the patch's cells, which counted the tap buffers taken out);
the run's databases are those of ``0039532``.

The 1.0 GHz grade's build, paused in run 27, was taken on from its saved
stages in its own clone (commit ``fe50442``, whose grade flow is main's)
by ``make -j3 signoff-1ghz NUM_CORES=4 SIGNOFF_FLAGS=--record``, with the
kernel's highest out-of-memory score (section 5).

The run spans two sessions. The first (07:07 to about 11:00 UTC on
2026-12-28) rebuilt the ECO bank, signed it off and ran the front end's
sign-off, which ended at 13:07, after that session's end; the top's run,
started at 10:58 beside it, read no front-end report (section 3). The
grade's front-end ECO stage logged until 13:52, and no run of the first
session was alive when the second began. The second session
(from 15:26) ran the tops' sign-off and the project's checks in the same
clone, and took the grade on at commit ``8fe3ee0`` (section 5).

2 The ECO's tap buffers
=======================

Run 27's placement stage gave each of the 356 old nets that the patch
loads a tap buffer, which took the ECO to 861 added cells against its own
target of at most 800. The global step now takes the taps out that timing
does not need, on placement parasitics, before its global route:

- every tap whose old driver reads at least the stage's margin of setup
  slack (40 ps) is taken out at once, and its loads go back onto the old
  net;
- the parasitics are estimated again, and every tap whose driver now
  reads less than the margin goes back in;
- the rounds repeat until none goes back.

Taking a tap out loads only its own driver, and the driver's slack covers
every path through it, so the driver's slack judges the change; putting a
tap back only speeds paths up, so the rounds end. Run 27's trial had
chosen the taps by their drivers' slack with no tap in and no second
round, and read -225.2 ps before its repair.

.. code-block:: text

   eco_patch: placement parasitics, every tap buffer SS setup worst -31.2 ps
   eco_patch: 356 tap buffers, 339 with the margin at their driver taken out
   eco_patch: round 1, 26 tap buffers back in
   eco_patch: round 2, 0 tap buffers back in
   eco_patch: 313 tap buffers taken out, 43 kept
   eco_patch: placement parasitics SS setup worst -31.8 ps
   eco_patch: placement parasitics repaired SS setup worst 40.5 ps
   eco_patch: routed SS setup worst -22.1 ps, hold worst 19.3 ps
   eco_patch: routed FF setup worst 194.9 ps, hold worst 7.1 ps
   eco_patch: final SS setup worst 17.2 ps, hold worst 17.0 ps
   eco_patch: final FF setup worst 194.8 ps, hold worst 7.6 ps

The stage adds 548 cells: the patch's 501, 43 tap buffers and 4 of the
routed repair, which also swapped 28 old cells' threshold voltage in
place (run 27: 861 cells, 43 swapped, routed -36.9 ps before the routed
repair, final +13.2 ps / +7.0 ps). Both routes ended with no router
marker, and the ECO bank's abstract equals the frozen bank's. The frozen
table's list, written again by ``make eco-frozen-except-update``, did not
change, and the pending row of the cell count is removed.

3 Sign-off
==========

``wpq_bank_eco``: SIGNOFF PASS, 29 checks, ``[frozen]`` (7 of 7 items) and
the ECO's goals (5 of 5: 548 cells added, 286 removed, 0 moved, 28
resized) among them; setup +17.2 ps at SS, hold +7.6 ps at FF, drop
0.67%, workload power 53.3 mW (``make signoff-wpq_bank_eco``, 09:05 to
09:35 UTC).

``wpq_frontend``: SIGNOFF PASS, 27 checks; setup +9.3 ps at SS, hold
+1.1 ps at FF, drop 0.35%, workload power 34.9 mW, utilization 62.4%
(``make signoff-wpq_frontend NUM_CORES=3``, 07:08 to 13:07 UTC, 21,512 s,
of which the clock and exception audits of ``clocks``, ``exceptions``,
``constrained`` and ``sdc`` took 15,000 s beside the other runs).

``wpq_top``: the run started by hand at 10:58 (``signoff run
signoff/wpq_top.toml -j 8 --record``, since make orders a top after its
partitions) reached ``power``, ``ir`` and ``levels`` before the front
end's run had written its report, and those three ended in errors
(there is no file ``build/signoff/wpq_frontend/report.json``). The run
was made again from 15:31 to 16:58 with the same command at ``-j 10``,
the front end's report in place:

.. code-block:: text

   SIGNOFF OPEN wpq_top (not signed off): 28 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, faults, record

Against the partitions' final views, setup is +89.5 ps at SS and hold
+8.2 ps at FF; port-register skew 45.2 ps; sign-off's drop 1.38% VDD and
1.48% VSS against 2.0% (run 22: 1.71% and 1.83%); workload power
267.2 mW, of which the four banks count 53.25 mW each and the front end
34.87 mW (run 22: 318.5 mW). ``mutants`` leaves the five survivors of
earlier draws (10, 14, 15, 17, 21), its tool row stands, and ``make
mutant-proofs`` proves each equivalent (section 4).

``wpq_top_eco``: run by the same hand-started sequence after the top, 16:58
to 18:25 UTC:

.. code-block:: text

   SIGNOFF OPEN wpq_top_eco (not signed off): 29 passed; open: mutants;
     not applicable: antenna, rebuilt, faults, record

``[frozen]`` passes 26 of 26 items (the core box excepted, as listed);
against the partitions' views setup +89.5 ps at SS, hold +8.2 ps at FF;
drop 1.38% VDD, 1.48% VSS; workload power 267.5 mW, the ECO banks
counting 53.31 mW each. ``mutants`` leaves the same five survivors on
the ECO's RTL, 25 of 30 caught and 20 of 20 in control, and its tool row
stands.

Two further DRC draws (``--seed 2``, ``--seed 3``) ran on each level's
GDS and the ECO bank's by ``make signoff-drc-draws``: the bank's and the
front end's in run 27 on the same GDS, the ECO bank's and the top's in
this run (the top's second draw from 17:41 to 19:32 UTC). Each passes.

4 The project's checks
======================

Each check ran by its ``make signoff-CHECK`` step on this build, which
keeps its exit status under ``build/signoff_status``, in this session
(15:28 to 18:57 UTC) unless the table names run 27: the steps that read
a top's sign-off folder after that top's run (from 17:11 and from 18:30),
the others before.

======================== ============= ==================================================
Step                     Status        Result
======================== ============= ==================================================
``flat-timing``          fails (2)     ``func``: setup +23.0 ps at SS, hold +10.9 ps at SS,
                                       hold -0.1 ps at FF; ``shift``: setup +690.6 ps, the
                                       same hold miss (below); insertion 343.3 to 532.7 ps
                                       against 595; port-register skew 41.9 ps at SS and
                                       25.0 ps at FF
``eco-flat-timing``      fails (2)     setup +17.2 ps at SS (``u_bank1``'s
                                       ``g_entry[55].u_entry.valid_reg``, the ECO's own
                                       path), the same hold miss; insertion 343.0 to
                                       532.7 ps
``scan-shift``           passes        12 chains through ``wpq_top``
``eco-scan-shift``       passes        12 chains through the top with the ECO bank
``reset-xsim``,          pass          every ``host_wr_ready`` high 55.7 ns after the
``eco-reset-xsim``                     release
``layout-figures``,      pass          SLVT 4.04% (ECO 4.13%) against 32%; utilization
``eco-layout-figures``                 bank 60.70% (ECO 61.00%), front end 62.44%;
                                       widest channel 8.64 um
``top-ir``,              pass          1.39% VDD, 1.32% VSS on both designs, each
``eco-top-ir``                         partition's power drawn where it is drawn
``mutant-proofs``        passes        the five survivors proved equivalent, mutant 95
                                       fails the proof as it must
``eco-mutant-proofs``    passes        run 27 on the same ECO RTL
``router-markers``       passes        0 on every route (run 27, the same databases)
``eco-router-markers``   passes        0 on both routes of the bank ECO
``power-sources``        passes        both tops' configurations match the grid's feed
                                       points (run 27, the same grid)
``eco-directed``,        pass          the pick-cycle run passes on the ECO design and
``eco-directed-frozen``                fails on the frozen one, as it must
``eco-frozen-except``    passes        the frozen table's list matches the patch
``eco-merge-timing``     passes        gated registers: frozen +142.8 ps / +25.4 ps,
                                       ECO +17.2 ps / +25.3 ps (SS setup / FF hold)
======================== ============= ==================================================

The flat hold miss is the same path in both designs and both modes:

.. code-block:: text

   FLAT func FAIL hold FF: WNS -0.1 ps, TNS -0.1 ps, worst -0.1
     u_frontend/ms_mask[50]_reg/QN -> g_media[0].u_media.buffer_entry[0][562]_reg/D
   254.3  clock network delay at the front end's register (propagated)
    30.1  ms_mask[50]_reg/QN, 5.4 INVx1, 16.7 output7913 BUFx2 (4 loads), 3.3 wire
   307.3  clock network delay at the top's register, 8.0 uncertainty,
          -8.7 reconvergence, 3.3 hold time: required 309.8, arrival 309.7

The front end's output buffer drives the media station's register
straight, and the station's clock comes 53 ps after the front end's. The
top's ECO stage repairs hold to 12 ps against the partitions' final
views. Sign-off at the top, against the same views, reads its worst hold
on this endpoint, +8.2 ps; flat timing, which reads the front end's own
netlist and parasitics, reads -0.1 ps. The difference is the front end's
FF model of the arc: it puts ``ms_mask[50]`` at 191.8 ps after the
``clk_core`` pin, where the netlist gives 183.0 ps (130.8 ps of clock
inside the partition and 52.2 ps through the register, an inverter and
the output buffer). The view-based figure was read by OpenSTA on the
sign-off run's database, SPEF and views, with ``report_checks -path_delay
min`` to the register's D pin, outside the sign-off command. The front end alone
reads hold +1.1 ps at FF in its own sign-off, the least margin of any
level.

The top's ECO stage read its worst hold at FF as +12.0 ps after its repair, before it
routed every signal net again (``build/wpq_top/7_2_eco.log``), and the
reroute left +8.2 ps. A mend has to cover both the reroute's 4 ps and the
view's 9 ps: hold on the paths from the front end's pins repaired with
that much more margin, or views whose clock-to-output at FF is the
netlist's. Either means the top's ECO stage again (5,367 s in run 27) and
both tops' sign-off after it (1.5 h each), which did not fit in the
session.

5 The 1.0 GHz grade
===================

The first session's ``make -j3 signoff-1ghz`` built the grade's bank to
its GDS and routed its top, whose ECO stage waits on the front end's
final views. The front end's ECO stage, which puts a buffer on every
shift hop's scan input below 16 ps of hold slack, buffered 10,950 hops in
the routed front end with every other cell locked, and routed every signal
net again. That route started from 35,398 violations and still had 240 at
its 21st iteration, five hours later (8,248, 6,246 and 3,279 after the
first three; 573, 360, 327 and 240 after the last four), where the level's
first route had ended clean in eleven iterations and 1.5 h. The session
stopped it.

Commit ``8fe3ee0`` buffers the hops before global routing instead, in a
stage of the grade's own (``GROUTE_PRE_TCL_wpq_frontend``), where the
legalizer may move their neighbours, and leaves the ECO stage only the
hops that are still below 16 ps on the routed wires. The clone took the
change, with its folder's settings file written again by hand for the new
setting (the stage changes only the front end from its global route on),
and make rebuilt the front end from there:

.. code-block:: text

   shift_hops: 11084 shift hops below 16 ps of hold slack got a buffer
   total displacement 20101.3 u, average 0.3 u, max 18.8 u, delta HPWL 5 %
   shift_hops: SS setup worst 27.6 ps, hold worst 3.4 ps
   shift_hops: FF setup worst 147.9 ps, hold worst -4.4 ps
   global route: 0 overflow on every layer, 727,223 um
   route: global route SS setup worst 28.2 ps, hold worst 2.7 ps
   route: global route FF setup worst 138.0 ps, hold worst -3.2 ps

The FF hold misses are functional paths, which the ECO stage repairs to
5 ps as before. The detailed route ran from 17:11 to 19:16 UTC and ended with no
violation after 16 iterations (27,324 after the first and 5,013 after the
second, against 24,221 and 3,166 on the level's first route; 95, 44, 39,
3 and 0 after the last five).

The ECO stage started at 19:16 and read on the routed wires:

.. code-block:: text

   eco: before repair SS setup worst -15.9 ps, hold worst -2.4 ps
   eco: before repair FF setup worst 125.5 ps, hold worst -6.8 ps
   eco: before repair 117 slew and 0 capacitance misses
   shift_hops: 298 shift hops below 16 ps of hold slack got a buffer

Setup at SS is 44 ps below the global route's +28.2 ps, where run 26's
route of the level without the hop buffers lost 15.5 ps (+25.8 to
+10.3 ps before its ECO stage); the repair that follows aims at +30 ps and 20% inside the slew
limit, and the stage then routes every signal net again:

.. code-block:: text

   eco: 79 cells added, 12 resized
   eco: 227 clock-gate enables below 60 ps of setup slack, 39 buffers upsized on their paths
   eco: after edits, repair SS setup worst 30.1 ps, hold worst 12.6 ps
   eco: after edits, repair FF setup worst 128.5 ps, hold worst 5.1 ps
   eco: after edits, repair 0 slew and 0 capacitance misses
   eco: wires of 79875 more nets taken up, every signal net is routed again

The reroute started at 19:40 UTC and ended with no violation at 20:36
(the stage 4,741 s, 28,104 violations after its first iteration; 16, 2, 2
and 0 after its last four). Make then wrote the front end's final
database, GDS (20:39), picture and final views. The front end's sign-off
and the grade top's ECO stage and sign-off have not run.

``wpq_bank_1ghz`` was signed off again on the repaired RTL (``make
signoff-wpq_bank_1ghz NUM_CORES=4 SIGNOFF_FLAGS=--record``, 15:32 to 16:07
UTC): SIGNOFF PASS, 28 checks, with every figure equal to run 26's (setup
+5.4 ps, hold +7.8 ps, 62.2 mW), and both further DRC draws pass.

6 What was not left alone
=========================

- The second session started ``make -j2 signoff SIGNOFF_FLAGS=--record``
  at 15:26 and stopped it, and a ``-j4`` one after it, within five
  minutes: the mutant proofs' SBY jobs held make's job slots, so the
  top's sign-off run, the longest step, waited behind the short checks.
  The steps were then run by their own make targets, or by their recipes'
  commands: the two tops' sign-off runs in turn by a shell loop that runs
  make's command for each and writes its status file as make does (15:31
  to 18:25), the DRC draws by ``make -j3 signoff-drc-draws``, and the
  project's checks by their ``make signoff-CHECK`` targets (section 4).
  Once every step had run, ``make -j4 signoff NUM_CORES=3`` (19:40 to
  19:52 UTC) found every sign-off run and draw up to date, ran the
  project's checks again and ended with its summary: 30 steps passed,
  ``flat-timing`` and ``eco-flat-timing`` failed, with the figures of
  section 4.
- The first session's run of ``wpq_top``, started by hand at 10:58 beside
  the front end's, is not counted (section 3).
- ``make eco-frozen-except-update`` wrote the ECO bank's frozen table's
  list after the ECO's rebuild; ``make signoff`` does not run it, and the
  list did not change.
- The grade's folder's settings file was written again by hand for the
  front end's new stage, and the folder's setup stamp touched, so that
  make would not write the grade's constraints again and rebuild every
  level (section 5).

