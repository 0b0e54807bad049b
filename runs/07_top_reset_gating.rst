=====================================
Run 07: top outputs behind one reset
=====================================

1 What was run
==============

``make -j2 place`` after the scan stitch began to remove the port buffers
and tie that held each ``scan_out`` low (commit ``0584188``), then again at ``9f19cde`` after the fix below. The
partitions placed as before (bank +0.153 ns, merge decision +0.291 ns,
front end +0.104 ns), and the top was placed again on their new views.

2 Cause and fix
===============

The top's worst path then ran from the core reset synchronizer in the north
strip to the media ports on the east edge, through the gate that drops
``media_wr_valid`` as soon as ``rst_core_n`` is asserted:

.. code-block:: text

   Startpoint: core_sync_n_reg (DFFASRHQNx1_ASAP7_75t_L)
   Endpoint:   media_wr_valid[1] (output port clocked by clk_core)
      96.1   96.1 v core_sync_n_reg/QN
     ...     (nine wire buffers across the die)
     124.6  799.4 ^ _38432_/Y (NOR2x1_ASAP7_75t_L)
                808.6   data arrival time
                501.0   data required time
               -307.6   slack (VIOLATED)

One synchronizer in the north strip is too far from both the west and the
east edge, and the earlier +0.097 ns had rested on a lucky placement. The
host and media stations now have their own reset synchronizer each
(``host_output_sync``, ``media_output_sync``), which the station regions
take in with the gates they drive. Synthesis first merged the three
synchronizers into one flop, so ``wpq_reset_sync`` now keeps its stages.
The testbench and the reset simulation pass unchanged.

3 Figures
=========

The top's figures are given in the following table.

===================== =============== =============== ===============
Figure                Run 04          Before the fix  After the fix
===================== =============== =============== ===============
Worst setup (ns)      +0.097          -0.308          +0.192
TNS (ns)              0               -0.804          0
Asynchronous flops    4               4               8
Overflow              0               0               0
===================== =============== =============== ===============
