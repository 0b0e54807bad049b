=================================
Run 05: testbench and mutants
=================================

1 What was run
==============

``signoff run signoff/wpq_top.toml --only lock,design,bench,mutants,coverage``
at commit ``6912aae``. The bench has twelve runs and takes about 26 s,
most of it the Verilator build.

2 Result
========

All twelve runs print ``BENCH PASS``. The figures are given in the following
table.

============================= ========= ==========
Figure                        Goal      Measured
============================= ========= ==========
``bench_host_gbps``           >= 108.8  108.84
``bench_media_gbps``          >= 108.8  108.84
``bench_idle_latency_cycles`` <= 15     13
============================= ========= ==========

Coverage passes (lines and branches over 90%). The mutant check catches 20
of 20 in control logic and 25 of 30 over all modules, against 26. The first
run caught 25 and 16. Four control survivors were then killed by better
tests: second beats carry addresses unlike their first beat's, each bank of
a media port must get its share of lines, each port its share of a bank's
drain picks, and every port merges into every entry of every bank.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 149 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large

3 Open
======

The five remaining survivors (11, 15, 16, 20 and 29) change no port output,
for the reasons given in the testbench description, section 7. Survivor 15
is logically void and survivor 20 touches a bit that is constant for its
source. The command skipped its own equivalence analysis at this design
size, so the item stands in ``signoff/pending`` with a ``tool:`` reason.
These reasons were argued from the RTL, not proved.

Two bench faults were found on the way and fixed: the APB agent read
``apb_pslverr`` from the setup phase through a race with its sampler, and a
directed write in ``flush`` broke the erratum rule on one seed.
