==============================
Run 03: front-end placement
==============================

1 What was run
==============

``make build/wpq_frontend/5_place.odb`` at commit ``ee511ef``, 4 threads,
with the same timing set-up as run 02.

2 Cause and fix
===============

The plan's 150 x 80 um front end could not hold the scan netlist's
9,470 um2 of cells at 52%. The outline was recomputed to 172.8 x 108.9 um,
which also keeps the row above the 78 um that the host and media pins need
(DR-9). The first detailed placement in a smaller outline stopped with
``[ERROR DPL-0036] Detailed placement failed``, and the resized one passed.

.. code-block:: text

   utilization_pct  51.7
   setup_worst_ns   0.104
   route_overflow   0        (usage 34%)

The worst path before the input registers were added ended at
``hs_hold_reg`` from ``bk_empty`` (run 01). After it, the worst placed path
is inside the crossbar with +0.104 ns.
