=================================================
Run 11: front end, clock tree and routing, open
=================================================

1 What was run
==============

``make build/wpq_frontend/final.gds`` at commit ``67f4bae`` (the RTL of
``9f19cde``), from the front end's placed database, with the same tree and
repair as the bank (run 09). Detailed routing on 8 threads had not finished
when this record was written, so there is no GDS, final view or sign-off
run of the front end yet.

2 Cause and fix
===============

The first global route with repair had not ended after 85 minutes. A stack
of the running process showed why: hold repair on global-route parasitics
routes the dirty nets again after every buffer it inserts.

.. code-block:: text

   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::updateParasitics()
   rsz::RepairHold::makeHoldDelay(...)

The tree stage repairs hold on placement parasitics, so at global route the
front end now repairs only hold worse than 20 ps. Global routing then took
45 minutes and left 1,406 overflows, mostly on M3 and M5, which the
detailed router works off slowly:

.. code-block:: text

   M3   645120   399537   61.93%   0 / 10 / 464
   M5   475584   149046   31.34%   0 / 13 / 526
   Total 2330098 1031625  44.27%  20 / 24 / 1406

Nearly all of the overflow lies in three corners of the row, where the pin
edges meet: 1,213 in the 20 um square at the south-west corner, 1,323 along
the south edge east of x = 140 um and 353 at the north-east corner.
Detailed routing went from 15,722 violations to 15,412, 10,246, 9,105,
8,422, 7,838, 7,586 and 7,035 over its first iterations, at 5 to 9 minutes an
iteration.

3 Figures
=========

The front end's figures by stage are given in the following table (the
flow's own estimates, not sign-off).

======================= ========== ============== ==========
Figure                  Placement  Tree stage     Global route
======================= ========== ============== ==========
Setup at SS             +104 ps    +15.5 ps       +2.3 ps
Hold at FF              ..         -8.5 ps        -9.6 ps
Hold buffers            0          14,017         ..
Port buffers            0          6,401          6,401
Utilization             51.7%      65.7%          ..
Register latency at SS  ..         258 to 278 ps  ..
======================= ========== ============== ==========

4 What failed or went unchecked
===============================

* The 3,820 input and 2,581 output buffers at the pins, and 14,017 hold
  buffers, most of them on the host and bank inputs, whose minimum delay
  counts from the mean clock arrival, crowd M3 and M5 in the corners where
  two pin edges meet. The
  overflow and the slow detailed route follow from them. Fewer hold
  buffers, from the delay cells that the top already uses or from a hold
  budget at the partition pins, are the next step.
* Hold at FF is 8.5 to 9.6 ps short in the flow's estimate.
* No sign-off run of the front end, so the top's power, IR, DRC, LVS and
  levels checks, the flat timing, the flat insertion and the scan shift on
  the routed levels have not run either.
