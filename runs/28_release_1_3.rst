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
kernel's highest out-of-memory score (section 4).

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
