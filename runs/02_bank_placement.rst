=========================
Run 02: bank placement
=========================

1 What was run
==============

``make build/wpq_bank/5_place.odb`` (floorplan, power grid, timing-driven
global placement, scan stitching, spare cells, repair and detailed placement)
at commit ``ee511ef``, 4 threads. Timing is at SS with the functional SDC:
scan flops, clock gates, 5% derates, 35 ps setup uncertainty, ideal clocks
and placement parasitics.

2 Cause and fix
===============

An early floorplan left the pin channels between the nine macros open, and
the placer filled them with entry logic. Global routing then overflowed by
about 8,700 at the channel mouths. Soft blockages over the channels cured
it. The first recorded run below had them, and the outline was then resized
from the scan netlist for 54%.

.. code-block:: text

   utilization_pct  54.9
   setup_worst_ns   0.153
   merge_slack_ns   0.291
   route_overflow   0        (usage 27%)

3 Figures
=========

The figures before and after are given in the following table.

==================== ============== ===========
Figure               First recorded This run
==================== ============== ===========
Core (um2)           9,114.7        8,818.0
Utilization          53.3%          54.9%
Worst setup (ns)     0 or better    +0.153
Merge decision (ns)  +0.270         +0.291
Overflow             0              0
==================== ============== ===========

The ECO reserve of 165 ps into the merge decision holds. The ten spare gates
and their tie cell lie within 2.5 um of ``write_alloc_reg``, a register that
the merge decision drives, because the ``merge_any`` net itself does not
survive synthesis under that name. Hold, the clock tree and routed timing are
not judged here.
