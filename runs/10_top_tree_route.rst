=====================================
Run 10: top clock trunk and routing
=====================================

1 What was run
==============

``make build/wpq_top/8_final.odb`` at commit ``67f4bae`` (the RTL of
``9f19cde``), from the top's placed database, with the partitions' views
written right after their trees: trunk and register trees, repair, global
route with repair and detailed route on 8 threads. A partial sign-off run
followed (``signoff run`` on a copy of the top's configuration that points
at the front end's tree-stage views, ``--only`` the timing groups), since the
front end was still routing and has no final views or GDS yet.

2 Cause and fix
===============

A first trial of the trunk on the placed-stage views, written with ideal
clocks, put the partition pins at 531 to 548 ps and the top's registers at
803 to 834 ps, because those views carry no clock-tree latency and a bank
pin load of 979 fF. The partitions' views are now written after their trees
with propagated clocks, and the top balances its own registers to a
partition pin's arrival plus the view's latest clock-tree path.

Hold repair at the top first added 12,939 buffers, 11,017 of them in the
station regions, which the legalizer could not fit into the regions' groups.
The regions are taken out once the tree stands, and hold repair may use the
delay cells, which the platform's ``xp`` pattern bars otherwise:

.. code-block:: text

   [INFO RSZ-0046] Found 8131 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7030 hold buffers.
   route: 0 router violations
   == detailed_route done in 3237 s

3 Figures
=========

The tree's figures at SS (late arrival, derates included, before the port
buffer that the tree stage adds, about 19 ps) are given in the following
table.

=========================== ============ ============ ===================
Sink                        Pin at SS    Pin at FF    Flops behind it, SS
=========================== ============ ============ ===================
``u_bank0`` .. ``u_bank3``  188 to 208   115 to 138   501 to 522
``u_frontend``              227          137          516
top registers (9,040)       492 to 528   280 to 321   ..
=========================== ============ ============ ===================

The partial sign-off run on the routed top, with the front end's tree-stage
views, gave the following.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        30 of 36 items passed
         fail hold/func/FF: -0.008892 ns (at least 0), g_host[2].u_host.hs_addr[11]_reg/QN
              to u_frontend/hs_addr[75]; 82 of 23283 endpoints miss, by 0.2077 ns in all
         fail hold/func/SS: -0.003845 ns (at least 0), u_config.enable_loaded_reg/QN
              to u_config.hash_loaded_reg/SI; 1 of 23283 endpoints miss
   PASS  corners      11 of 11 items passed

Setup passes at every corner. Global route had no overflow.

4 What failed or went unchecked
===============================

* Hold misses at FF on 82 paths into the front end's host pins, by up to
  8.9 ps, and one shift hop in the configuration block by 3.8 ps at SS.
  These were read against the front end's tree-stage views, not its final
  ones, so they are estimates.
* No GDS, DRC, LVS, power or IR figure for the top yet: each needs the front
  end's final GDS.
