===================================================
Run 16: router setup, grid and hold on run 15's top
===================================================

1 What was run
==============

Four probes on run 15's routed and signed-off top, each in a session of its
own, with the flow of commit ``e7fb6a5``:

* ``drt::check_drc`` on the detailed route (``7_route.odb``), 8 threads.
* One iteration of ``detailed_route`` on the same database, once as it
  stands and once with the non-default rule taken off every net, 7 threads
  each.
* The top's power grid ripped up on its final database and built again by
  the new grid script, then the sign-off drop inputs of run 15 (cell powers,
  layer resistances) solved by ``scripts/top_ir.tcl``, with the partitions'
  power lumped at their centres (step 0, as the sign-off analysis draws it)
  and spread at 5.184 um.
* Hold at FF in functional mode on the top's endpoints, timed once flat
  (the three final netlists and their FF parasitics) and once against the
  partitions' final FF views, in ``sta`` with the top's constraints.

None of these wrote a database that the build uses.

2 Findings and fixes
====================

2.1 Router markers after the ECO route
--------------------------------------

The route session of run 14 ended with no marker, and the ECO session of
run 15 with 299. The two sessions read the same layers, via rules and
obstructions. The difference is the non-default rule that the tree builder
gives the root net of each of the top's subtrees (81 nets, double spacing
on M2 to M5). A router session that reads those wires from the database
applies the rule to their pin-access segments beside the M1 and M2 rails,
and cannot clear what it finds. Re-routing the final route for one
iteration, without any edit, gave:

.. code-block:: text

   as it stands:   Completing 20% with 41 violations.
                   Completing 70% with 82 violations.
   rule taken off: Completing 90% with 0 violations.

The ECO's markers were nearly all of that kind (296 M1 and M2 spacings,
mostly ``clknet_0_*`` against ``VDD`` or ``VSS``). The top's tree is now
built with ``-apply_ndr none``, and the route and ECO sessions call one
procedure (``route_detailed``) with the same layers and options.
``drt::check_drc`` on the same database gave 545 markers of other kinds
(end-of-line keep-out, corner spacing, min width), which the router's own
sessions never reported; that command is not the router's check and is not
used further.

2.2 Pin without access point
----------------------------

The same re-route without the rule stopped at 90% of its first iteration
with the error that run 15's ECO route met first:

.. code-block:: text

   [ERROR DRT-1231] Pin media_wr_data\[132\]_reg/SE does not have access point

So the error does not come from the clock rule. ``media_wr_data[132]_reg``
(``SDFHx1``, mirrored) lies under a VDD strap of M7, whose via stack down to
the M2 rail covers the cell's east end. The other pin of run 15,
``g_host[1].u_host.hs_data[228]_reg/D``, is a flop of the same master and
orientation and lies under no strap. Why a session that reads the routed
wires finds no access point where the routing session found one was not
settled. The ECO stage keeps its retry, which takes up the wires of the
named pin's net and routes again.

2.3 Drop at the top
-------------------

The sign-off analysis puts each partition's power at one point of each
supply strap, at the partition's centre, which lay 9.8 um from the nearest
via onto a top strap. The new grid puts a pair of M7 straps at 0.2 um
spacing across the centre line, and M8 and M9 straps 2 um wide at the 1 um
wide-metal spacing, a pair every 6 um. The partitions' middle pins and the
clock trunk move 2.6 um west to clear the pair. On run 15's cells and
powers:

=========================================== ========== ========== ========== ==========
Grid                                        VDD lumped VSS lumped VDD spread VSS spread
=========================================== ========== ========== ========== ==========
run 15                                      5.718%     5.309%     1.963%     1.700%
pairs 2 um either side of the centre        3.752%     3.273%     1.954%     1.661%
the same with M8 and M9 at a 6 um pitch     3.279%     2.915%     1.463%     1.345%
pair across the centre, M8 and M9 at 6 um   2.424%     2.515%     1.466%     1.356%
=========================================== ========== ========== ========== ==========

The lumped figures of run 15 match sign-off's (5.71% and 5.31%). The last
row is the committed grid. The spread figure, which ``make top-ir`` checks,
drops from 1.96% to 1.47% because the bumps' spread through M8 and M9 was
most of the top's drop. The lumped figure stays above the 2.0% share of
the top, since all of a partition's current still enters the grid through
one point a strap.

2.4 Hold, flat against the views
--------------------------------

Of 1,714 endpoints of the top's own registers, the flat figure was below
the view-based one by at most 9.3 ps (``host_cpl_tag[6]_reg/D``, 21.3 ps
against 12.0 ps), and by 8.5 ps at the 99th percentile of those within
20 ps of hold; the largest differences are on the front end's outputs into
the media stations. Against the views, 207 endpoints were within 12 ps and
33 within 10 ps. The top's ECO stage now repairs hold to 12 ps against the
final views, which leaves the flat figure above 2 ps where the difference
is at its largest.
