=================================================
Run 12: front end, routing, ECO and sign-off
=================================================

1 What was run
==============

``make build/wpq_frontend/final.gds`` from the front end's placed database
of run 11, with the flow of commit ``d231dc3`` (the RTL of ``9f19cde``),
then ``make signoff-wpq_frontend``. The tree stage ran with 5 threads and
routing with 8.

2 Cause and fix
===============

Run 11 showed that the hold buffers on the bank and host inputs crowded the
pin edges. Each of these paths needs 20 to 30 ps at FF, which took two or
three BUFx2, and the repair also gave up (RSZ-0064) at -8.5 ps. Two changes
followed. The front end's hold repair may use the HB*xp67 delay cells, which
the dont-use list bars elsewhere, and its tree-stage hold margin is 5 ps
instead of 10, since the endpoints within 10 ps were twice those within 5.

.. code-block:: text

   margin 10 ps   RSZ-0046 Found 10394 endpoints with hold violations.
                  RSZ-0032 Inserted 11364 hold buffers.
   margin  5 ps   RSZ-0046 Found 5519 endpoints with hold violations.
                  RSZ-0032 Inserted 5531 hold buffers.

All of them are HB4xp67. Global routing then ended with no overflow in 9
minutes, and detailed routing with no violation in 25 minutes.

The first sign-off run failed two checks and passed every other one:

.. code-block:: text

   fail slew/func/SS: 35 pins over; worst _60767_/B 0.3701 ns (at most 0.32)
   fail setup/func/SS: -0.03952 ns (at least 0), g_port[0].u_input.entry[0][289]_reg/QN
        to _77632__clone_3/ENA; 11 of 37629 endpoints miss

Both come from one net with 107 loads (``place564``), whose routed detours
left 370 ps of slew at its far pins and slowed the clock-gate enables
behind it. The ECO stage now repairs slew, setup and hold on the routed
database, reading parasitics that a separate session extracts. Extraction
inside the ECO session had left RC data on the nets, and the detailed
route that followed crashed once and reported 2.28 million violations the
next time. The flow's extraction gave the same figures as sign-off's
(-39.5 ps, 35 pins), and the ECO added 98 cells and rerouted 99 nets with
no violation in 14 minutes.

.. code-block:: text

   eco: before repair SS setup worst -39.5 ps, hold worst -6.6 ps
   eco: before repair FF setup worst 201.2 ps, hold worst -11.0 ps
   eco: before repair 35 slew and 0 capacitance misses
   eco: after repair SS setup worst 23.4 ps, hold worst 10.8 ps
   eco: after repair FF setup worst 201.2 ps, hold worst 3.0 ps
   eco: after repair 0 slew and 0 capacitance misses

3 Figures
=========

The front end's figures by stage are given in the following table. The
stage figures are the flow's estimates, and the last column is sign-off's.

======================= ============ ============ ===============
Figure                  Run 11       Run 12       Run 12 sign-off
======================= ============ ============ ===============
Hold cells, tree stage  14,017       5,531        ..
Utilization after tree  65.7%        62.6%        ..
Setup at SS, tree       +15.5 ps     +9.7 ps      ..
Hold at FF, tree        -8.5 ps      +3.9 ps      ..
Global-route overflow   1,406        0            ..
Global-route time       45 min       9 min        ..
Detailed route          not ended    0, 25 min    ..
Setup at SS             ..           +23.4 ps     +6.9 ps
Hold at FF              ..           +3.0 ps      +3.0 ps
======================= ============ ============ ===============

The second sign-off run passed 22 checks, timing, DRC, LVS, drop and
mutants among them, and failed the four that rest on the constraint audit:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 4185 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

4 What failed or went unchecked
===============================

* The constraint audit (``sdc``, ``constrained``, ``exceptions``,
  ``clocks``) ran out of time in both modes. The front end's SDC gives each
  of its 6,402 ports its own reference pin, and the bank's audit, with
  about 950 ports, took 3 minutes. The front end's configuration now has
  ``patience = 10`` for the next run. The four checks stand in
  ``signoff/pending``.
* The first sign-off run's slew and setup misses, repaired by the ECO
  stage as above.
* The top's ECO stage (run 13) ran against the front end's views from
  before this ECO. The views from after it differ only in the paths that
  the ECO touched, and the top's sign-off reads them. A clean ``make``
  runs the top's ECO against them again.
