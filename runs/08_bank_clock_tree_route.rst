===========================================
Run 08: bank clock tree and routing, first
===========================================

1 What was run
==============

The first pass of the bank past placement, with ``flow/cts.tcl`` and
``flow/route.tcl`` on a copy of the bank's placed database from commit
``ee511ef``: clock tree, repair of setup at SS and hold at FF, global route
with repair, then detailed route on 4 threads. The slack figures below come
from one-corner sessions on global-route parasitics, not from sign-off. The
detailed route had not finished when this record was written, and no GDS or
sign-off run exists yet.

2 Tool lines
============

.. code-block:: text

   cts: 3 delay buffers ahead of each macro root
   cts: FF registers at 192.0 ps, macros early by 46.6 to 57.5 ps
   [INFO RSZ-0032] Inserted 3959 hold buffers
   [INFO RSZ-0046] Found 867 endpoints with hold violations
   route: global route FF setup worst 215.6 ps, hold worst -2.7 ps
   [ERROR DRT-0509] -bottom_routing_layer is deprecated

The last line stopped the first detailed route; the layers now come from the
same setting as global routing. Detailed routing then went from 10,304
violations to 1,824, 1,534, 38, 3 and 1 over its first iterations, at 17 to
27 minutes an iteration.

3 Figures
=========

The figures by stage are given in the following table.

=============== =============== ============ =========== ===========
Stage           Cells (no taps) Hold buffers Setup SS    Hold FF
=============== =============== ============ =========== ===========
placement       14,446          0            +153 ps     ..
clock tree      19,584          3,959        +38.4 ps    +7.7 ps
global route    21,298          5,670        +9.3 ps     -2.7 ps
=============== =============== ============ =========== ===========

The macro subtree is early by 44 to 60 ps at FF and 55 to 72 ps at SS, which
meets the 42 ps floor of DR-8. Global routing has no overflow, and
utilization is about 62.8%.

4 What failed or went unchecked
===============================

* Insertion at SS is up to 409 to 422 ps against the bank's 280 ps share.
  The tree builder treats the 145 clock gates as sinks of their own and puts
  about 190 ps of delay buffers ahead of the ungated registers to balance
  them. A hand-built trunk or a change of the gate drive is needed.
* The macro clock-pin slew is 82.5 ps at TT on ``g_data[7]`` ``rclk``,
  against the 60 ps limit, behind BUFx4 leaves.
* Hold at FF is -2.7 ps after global route, inside the 10 ps margin that
  the tree stage repaired to.
* About 5,670 hold buffers, mostly on inputs whose minimum delay counts from
  the mean clock arrival, on shift paths and from the clock spread.
