========================
Run 04: top placement
========================

1 What was run
==============

``make build/wpq_top/5_place.odb`` at commit ``ee511ef``, with the
partitions as hardened blocks: LEF abstracts and SS Liberty models written
from their placed databases (``make views``), one corner per session. Global
placement at the top is routability-driven only, because the timing-driven
repair dropped cells out of the station regions' groups.

2 Causes and fixes
==================

The first top global route overflowed by about 164,000. The router closes
every layer up to a block's highest obstruction, so with M6 in the
partition abstracts M7 over the banks had no capacity. The abstracts now
leave out M6, and the top floorplan draws the same M6 obstruction over each
partition, which leaves M7 open over them.

The next run placed with a worst setup slack of -0.497 ns (TNS -86.2 ns).
Fifty-one unnamed station-control registers had been left out of the
station regions and were placed far from the logic they drive. They now go
to the region of the logic they drive.

3 Figures
=========

The figures before and after are given in the following table.

==================== ============== ============
Figure               Second run     This run
==================== ============== ============
Worst setup (ns)     -0.497         +0.097
TNS (ns)             -86.17         0
Overflow             0              0
Station regions      ..             host 42%, media 45%
==================== ============== ============

The die is 267.8 x 312.8 um, 1.17 times as tall as wide. The top's own
cells cover 4,862 um2, and the partitions 56,686 um2 of the 79,891 um2 core.
Paths through the partitions are timed by their placed-stage Liberty models
with ideal clocks, so these figures are estimates until the partitions are
routed.
