=============================
Run 01: first synthesis
=============================

1 What was run
==============

``make synth synth-timing`` at commit ``1e02850`` (front-end and bank RTL as
first written), then again at ``e1bfd96`` after two RTL changes. Yosys maps to
ASAP7 LVT and SLVT at SS with clock gates inferred. The timing is OpenSTA with
the functional SDC, ideal clocks and no wires, so it only ranks paths.

2 Result
========

The cell counts at the first synthesis are given in the following table,
with the requirements' estimates beside them.

================ ======== ============ ======= =========== ========= ==========
Level            Cells    Logic cells  Flops   Clock gates SLVT      Estimate
================ ======== ============ ======= =========== ========= ==========
``wpq_bank``     14,244   13,462       4,352   145         10.0%     22,000
``wpq_frontend`` 51,783   48,669       18,057  50          8.0%      22,000
``wpq_top``      26,390   24,784       9,069   27          8.3%      10,000
================ ======== ============ ======= =========== ========= ==========

The bank is under its estimate at the largest accepted
``ENTRIES_PER_SOURCE`` (16), so that value stays: 16 is the setting nearest
22,000 cells. The front end and the top are well over theirs. Their flops
are the credit pools that the sustained throughput needs (input buffers of
six beats, drain buffers of three lines, media stations of four lines), so
the counts are reported as measured, and the floorplan was sized from them
(front end 9,470 um2 of cells after scan, so about 18,200 um2 at 52%).

3 Paths and the change that followed
====================================

The worst paths of the first synthesis started at partition pins:

.. code-block:: text

   wpq_frontend  +62.3 ps   bk_empty[1] -> hs_hold_reg  (10 gate levels after the 706 ps budget)
   wpq_bank      +207.3 ps  wr_src[0] -> g_entry[34].u_entry.alloc_reg

Both broke the rule that every partition pin lands in a register. The front
end now registers ``bk_empty`` and ``st_empty`` at its pins, and its
hold-off window grew from 4 to 5 cycles to cover the extra stage. The bank
now decodes the tail slot of an arriving first beat from the registered
source in the match cycle. The testbench passed unchanged on both.

================ =============== ==============
Level            Before (ps)     After (ps)
================ =============== ==============
``wpq_bank``     +207.3          +225.9
``wpq_frontend`` +62.3           +137.6
``wpq_top``      +336.5          +344.9
================ =============== ==============

Hold shows -15 ps at the inputs of every level with ideal clocks, which the
clock-tree stage repairs. Paths into and out of the partitions at the top
are not timed here, because the partitions are black boxes at this step.
