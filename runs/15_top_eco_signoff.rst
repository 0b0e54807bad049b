================================================
Run 15: top ECO, GDS and sign-off of all levels
================================================

1 What was run
==============

* The top's ECO stage (``flow/eco.tcl`` with ``flow/eco_wpq_top.tcl``) on
  run 14's routed database, with the flow of commits ``b810b68`` and
  ``9ea6acd``, then fill, extraction and GDS.
* The same top from its floorplan to detailed routing in a separate
  checkout and build folder with the flow of commit ``b810b68``, as a check
  that ``make`` gives run 14's route from the committed scripts; it was
  stopped in detailed routing once the comparison below was made.
* ``signoff run signoff/wpq_bank.toml`` and ``signoff/wpq_frontend.toml``
  with every check, on GDS files streamed again without dates (section
  2.1), and ``signoff run signoff/wpq_top.toml`` with every check, first on
  the routed top before its ECO stage (stopped after ``lvs``) and then on
  the final top.
* The project's own checks of ``make signoff`` on the final layouts.

2 Cause and fix
===============

2.1 GDS dates
-------------

A ``make`` run with ``-o`` on the partitions' ECO databases remade their
final stages: GNU make remade the targets that depend on a file named with
``-o``. The partitions' final databases came out byte for byte as before,
but the GDS did not, since KLayout wrote the date into the library and cell
headers. Sign-off's ``levels`` check at the top compares the GDS that each
partition's own run judged, so both runs would have had to be repeated
after any rebuild. ``flow/gds.py`` now writes no dates; two streams of the
bank's DEF gave the same digest. The bank and the front end were signed off
again on the new files.

2.2 ECO route stopped on a pin without an access point
------------------------------------------------------

Run 14's ECO stage stopped twelve minutes into its detailed route with
DRT-1231 on ``media_wr_data[132]_reg/SE``, a flop that none of the edits
touched; pin access itself reported no pin without a point
(``#stdCellPinNoAp = 0``). The stage now reads the pin from the router's
output, takes up the wires of that pin's net and routes again, at most
five times. In this run it needed two rounds:

.. code-block:: text

   eco: route attempt 1 stopped at media_wr_data\[132\]_reg/SE without access point; wires of net2884 taken up
   eco: route attempt 2 stopped at g_host\[1\].u_host.hs_data\[228\]_reg/D without access point; wires of g_host\[1\].u_host.send_entry\[228\] taken up

Each round costs a new start of the router (about 15 minutes here).

2.3 Slew at the top
-------------------

Sign-off on the routed top before the ECO stage failed ``electrical`` on
the two pins that the flow's estimate had shown:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 246 s
           fail slew/func/SS: 2 pins over; worst load_slew57/A 0.3394 ns (at most 0.32), _21206_/Y 0.3394 ns (at most 0.32)

The top's ECO script now repairs slew and capacitance before hold
(``eco_repair -design 1 -hold 5 -percent 5``):

.. code-block:: text

   eco: before repair SS setup worst 95.7 ps, hold worst 9.0 ps
   eco: before repair FF setup worst 298.5 ps, hold worst 4.9 ps
   eco: before repair 2 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: after repair FF setup worst 298.5 ps, hold worst 5.3 ps
   eco: after repair 0 slew and 0 capacitance misses

2.4 Router markers after the ECO route
--------------------------------------

The ECO route ended with 299 router markers, the same count from the
fourth iteration of its last start to its 64th:

.. code-block:: text

   303 299 | 455 451 451 299 299 ... 299
   eco: 299 router violations

(the first start stopped within its first iteration; the bar marks the
third start, after the second DRT-1231). 296 are metal
spacing, 251 of them on M2 and 44 on M1, nearly all between a clock net of
the tree (``clknet_*``) or a net beside it and the VDD or VSS rail; one is
a short between ``net10095`` and the M6 obstruction over the front end at
(131.60, 201.86), and two are cut spacing (V6 on ``net10095``, V3 between a
clock net and the scan enable ``net2884`` at ``media_wr_data[132]_reg``).
Run 14's full route of the same database had ended with none, and the
first iteration of the ECO route already counted them, so the router judges
the existing wires of a fresh session differently from the session that
routed them. Sign-off's DRC deck judged the resulting GDS (section 3).

2.5 The route from the floorplan
--------------------------------

Run 14 routed the top from a global-route database whose M6 obstruction was
renewed after global routing. In a separate checkout of commit ``b810b68``
the top was built from its floorplan, with the partitions' views made again
from their databases; the views came out byte for byte as before, and the
top gave the same M6 obstruction (325 boxes, same area), the same instance
and net counts (41,122 and 44,405), the same global-route figures and the
same router markers for the first seven iterations:

.. code-block:: text

   route: global route SS setup worst 57.2 ps, hold worst 24.8 ps
   route: global route FF setup worst 276.5 ps, hold worst 7.9 ps
   17363 3807 2818 344 84 42 40                      (run 14: the same)

Its stages from the floorplan to the tree replaced run 14's in the build
folder; run 14's global-route and detailed-route databases were kept, and
the build's files were given dates in stage order so that ``make`` takes
them as current.

3 Figures
=========

3.1 Sign-off of each level
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran the top's ``signoff run`` (the
partitions' runs of this pass were current, and their reports list the same
GDS, netlists and configurations by digest) and then the project's own
checks. The verdicts, from ``runs/reports``:

.. code-block:: text

   SIGNOFF PASS wpq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS wpq_frontend: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN wpq_top (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's first run on the final layout failed only on its pending rows for
``lvs`` and ``drc``, under which nothing failed any more, and on ``levels``,
which read the front end's report before the front end's own run of this
pass had ended. With those rows removed (commit ``5520c5f``) the run in
``make signoff`` gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  ir           0 of 2 items passed, 854 s
           fail drop/VDD: 5.7146 % (at most 2), 40 mV at u_bank2 (133.92, 68.358) [open: tool: ...]
           fail drop/VSS: 5.3067 % (at most 2), 37.1 mV at u_bank3 (133.92, 21.114) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 1886 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s

============================================ ==============================
Figure (top, sign-off, partition views)      Value
============================================ ==============================
setup, SS, functional                        +104.1 ps (``media_wr_ready[1]`` to a clock-gate enable)
hold, FF, functional                         +0.9 ps (``flush_req`` to ``fl_req_reg/D``)
hold, shift, SS / TT / FF                    +9.1 / +4.6 / +0.9 ps
worst slew, SS                               253.5 ps (limit 320 ps)
shorts (LVS trace)                           0
drop, sign-off analysis                      5.71% VDD, 5.31% VSS (limit 2.0%, ``tool:`` row)
power of the workload run                    319.33 mW (front end counted, see below)
wire length                                  430,231 um
============================================ ==============================

3.2 The project's own checks
----------------------------

.. code-block:: text

   FLAT PASS setup SS: WNS 6.9 ps, TNS 0.0 ps, worst 6.9 u_frontend/hash_sel_reg/QN -> u_frontend/_77632__clone_3/ENA
   FLAT PASS hold SS: WNS 3.2 ps, TNS 0.0 ps, worst 3.2 flush_req -> fl_req_reg/D
   FLAT PASS insertion SS: clk_core insertion, late, 325.8 to 512.8 ps over 44305 pins, latest bank_rst_n[2]_reg/CLK 512.8, cap 595 ps
   FLAT PASS setup FF: WNS 304.4 ps, TNS 0.0 ps, worst 304.4 media_wr_ready[1] -> _38446_/ENA
   FLAT FAIL hold FF: WNS -0.1 ps, TNS -0.1 ps, worst -0.1 u_frontend/ms_data[422]_reg/QN -> g_media[0].u_media.buffer_entry[1][422]_reg/D
   LAYOUT PASS slvt: design SLVT 3.84% (6978 of 181696 cells), at most 32%
   LAYOUT PASS channels: widest 8.640 um between u_bank0 and north_strip, 12 channels, at most 12 um
   SCAN SHIFT PASS
   RESET XSIM PASS
   top_ir: PASS VDD worst drop 1.963% (13.74 mV) at top_ir_sink_959/VDD (52.7060, 15.3320) ..., step 5.184 um, limit 2.0%
   top_ir: PASS VSS worst drop 1.700% (11.90 mV) at top_ir_sink_1054/VSS (26.7860, 4.9160) ..., step 5.184 um, limit 2.0%
   signoff: flat-timing failed

The block's power is 319.33 mW. The top's first run of this pass, like
run 13's, read 284.4 mW: its ``levels`` input had no front-end report yet,
and the front end's 34.91 mW was left out. The same holds for the drop
figures of those runs (5.69% then, 5.71% now).

With the partitions' power at one point per strap (``make top-ir
TOP_IR_STEP=0``, on the inputs of the run before the ECO stage, whose grid
is the same) the check gave 5.696% and 5.308%, against sign-off's 5.693%
and 5.306% of that run.

Port-register skew, flat: 42.1 ps late at SS and 26.9 ps early at FF
(``clk_core``). Utilization of the routed partitions: bank 61.15%, front end
62.62%.

4 What failed or went unchecked
===============================

* Flat hold at FF misses by 0.1 ps on one path from the front end's media
  data into the top's media buffer (``flat-timing`` in ``signoff/pending``).
  The top's ECO repairs hold against the partitions' timing views with a
  5 ps margin; the view-based sign-off reads +0.9 ps at worst, so the flat
  clock arrival inside the front end takes about 1 ps more from this path
  than the view gives. Run 13 had +0.1 ps on the neighbouring bit. The
  repair (hold from flat timing, or a wider margin on these paths in the
  top's ECO stage) needs another ECO route of the top, which did not fit in
  this pass.
* ``wpq_top:ir`` and ``wpq_top:mutants:all`` stay ``tool:`` rows; the drop
  check stands in with 1.96% against 2.0%, a thin margin.
* The top's ECO route ends with 299 router markers (section 2.4), and its
  router restarts twice on DRT-1231; sign-off's LVS trace and DRC pass, the
  DRC on its draw of 173 of 864 windows only.
* The top's detailed route is run 14's, made from the global-route database
  with the renewed M6 obstruction; the build from the floorplan was compared
  up to its seventh routing iteration, not to the end (section 2.5).
* The partitions' own ECO stages were not run again with the new
  ``flow/eco.tcl``, whose change acts only when the router stops on
  DRT-1231, which their runs did not.
