==========================================
Run 09: bank to GDS with its own clock tree
==========================================

1 What was run
==============

``make build/wpq_bank/final.gds`` and ``make signoff-wpq_bank`` at commit
``0885f2a``, then the ECO stage and the recorded sign-off run at ``9596d16``
(the RTL of ``9f19cde``), from the bank's placed database: clock
tree, repair, global route with repair, detailed route on 6 threads, fill,
extraction and GDS, then ``signoff run signoff/wpq_bank.toml`` with every
check. Detailed routing took 14 minutes and ended with no violation.

2 Cause and fix
===============

Run 08's tree came from the tree builder, which clustered the 145 clock
gates by load alone and balanced every gate against the deepest gated
subtree. Delay buffers then stood ahead of the small gates, insertion was
about 415 ps against the partition's 280 ps share, and one leaf reached gates
115 um apart with 600 ps of slew at FF.

The partitions now build their own tree (``flow/clock_tree.tcl``). Gates are
cloned until each drives at most 32 registers within 20 um, ungated registers
get a small buffer in the gate's place, and a tree with four branches a node
and equal depth reaches every group. Data ports get a buffer at the pin,
because the resizer never repaired hold on a path that starts at a port's
own net.

The first sign-off run on the new tree, with groups limited by count alone,
failed the clock-pin slew limit on 52 pins:

.. code-block:: text

   fail slew/func/TT: 95.287 ps (at most 60), entry_addr[1822]_reg/CLK; 52 of 4282 pins over

Groups up to 79 um across were the cause, and the 20 um limit followed. The
same run showed that a net which shares its name with an instance loses its
parasitics in SPEF readers (``pin _22869__clone_14:8 not found``), so the
finishing stage renames such nets.

3 Figures
=========

The figures of the two runs are given in the following table. Slack is from
sign-off's extracted timing where a sign-off run exists, and from the flow's
own estimate otherwise.

============================== ================ ==================
Figure                         Run 08           Run 09
============================== ================ ==================
Register latency at SS (mean)  about 415 ps     238 ps
Macro lead at FF               44 to 60 ps      45.6 to 61.5 ps
Hold buffers, tree stage       3,959            2,090
Hold buffers, global route     1,711            1,131
Cells at global route          21,298           19,197
Detailed route                 over 110 min     14 min
Setup, sign-off SS             ..               +28.2 ps
Hold, sign-off FF              ..               +5.3 ps
Static drop, VDD               ..               0.82% (1.52% before the ECO)
Clock-pin slew, TT             82.5 ps          31.3 ps
Utilization (sign-off)         ..               61.1%
============================== ================ ==================

4 Result and what went unchecked
================================

The recorded run ends in ``SIGNOFF PASS wpq_bank: 27 passed`` (report
excerpt in ``runs/reports/signoff_wpq_bank.txt``), with the figures in
``runs/signoff.csv``. Before it, the drop on VDD was 1.52% against 1% at the
macro subtree's root and leaf, which shared a site by the north edge, and
the ECO stage (``flow/eco_wpq_bank.tcl``) moved the root. Mutants first
caught 13 of 30, because the bank's bench ran only the workload; with all
twelve runs they pass (survivors 8, 94 and 96 are listed in the report).

The flat timing, flat insertion and scan shift need the front end's routed
netlist and have not run (run 11).
