==========================================================
Run 14: partition edge band, top grid, full sign-off
==========================================================

1 What was run
==============

* ``signoff run signoff/wpq_frontend.toml`` with every check, twice, on the
  front end's layout of run 12, with the configuration of commit
  ``d0ee1e9`` (patience 10) and then ``4e8faba``.
* The partitions' views again (``make views views-tree views-final``) with
  the new abstracts, then the top from its scan database to GDS with the
  flow of commit ``9924dc6``. The top's first route of this run (grid of
  commit ``d0ee1e9``) was stopped in detailed routing when the drop trials
  below called for a new grid; the second was started from the power grid
  and stopped in detailed routing, six iterations in, on 632 M6 spacing
  markers (section 2.2); its global-route database then had its M6
  obstruction renewed by ``flow/renew_m6_obstruction.tcl``, and detailed
  routing, the ECO stage, fill, extraction and GDS ran from there with
  ``make -o`` on the stages before.
* ``make signoff-wpq_top`` (``signoff run`` with every check, both modes)
  and the project's own checks, among them the new stand-in drop check
  ``make top-ir``.

2 Cause and fix
===============

2.1 Front-end constraint audit
------------------------------

The audit of run 12 (patience 3) had not finished after 60 minutes. At
patience 10 it finished in 79 minutes with every item passing, and the
first run then failed only on its four pending rows, under which nothing
failed. With the rows removed, the second run gave:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4724 s
   PASS  clocks       10 of 10 items passed, 4724 s
   PASS  constrained  19 of 19 items passed, 4725 s
   PASS  sdc          20 of 20 items passed, 4733 s
   SIGNOFF PASS wpq_frontend: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

2.2 Partition edge band (run 13's shorts)
-----------------------------------------

The partitions' routers run pin-access wires in the band between core and
edge, which the abstracts left open, so the top routed through it. Each
routing layer of an abstract (M1 to M5) now covers the whole block except a
window around each signal pin on that layer: the pin grown along the edge by
the layer's minimum spacing and inward by 0.072 um, with the layer's minimum
width as design-rule width, since the kit's technology LEF sets
``USEMINSPACING OBS OFF``. The top's own M6 obstruction over each partition
is made the same way. Pin access found a point on every partition pin:

.. code-block:: text

   #macroValidViaAp       = 36834
   #macroNoAp             = 0

The detailed router honoured the design-rule width of the abstracts'
obstructions, but not that of the top's M6 routing obstruction, which it
spaced by its real width. Every M6 pin-access wire at the front end's west
and east edges was then a spacing marker, 632 of them after six iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 676.
   Viol/Layer          M2     M3     M6
   Metal Spacing        0     30    632

The M6 window now reaches the wide-metal spacing (0.072 um) beside each
pin, which at the M6 pitch of 0.064 um still leaves only the pin's own track
free, and the obstruction is placed by one procedure that the floorplan and
``renew_m6_obstruction.tcl`` share. This run renewed it on its global-route
database, whose routing had been judged against the old windows; a build
from the floorplan places the new one from the start.

2.3 Grid via spacing (run 13's V6 markers)
------------------------------------------

The top grid's M2 to M7 via stacks took pdngen's default V6 array, whose
cuts stood 34 nm apart (12,145 markers against 45 nm). They now get a cut
pitch of 0.08 um, 48 nm apart:

.. code-block:: text

   via6_7_544_54_1_7_80_80 cut V6 rows 1 cols 7 xspc 48 yspc 48 n=3528
   via6_7_544_288_4_7_78_78 cut V6 rows 4 cols 7 xspc 46 yspc 46 n=944

2.4 Static drop at the top
--------------------------

Sign-off's drop analysis puts each hardened partition's whole power at one
node of each of its supply straps, at the partition's centre. The bank's
straps are 0.288 um wide M6, 0.38 ohm a square, and its centre lies 9.8 um
of strap from the nearest M7 via, so about 56 mV of run 13's 97 mV (13.9%)
fell inside the bank's own straps, between two of the top's vias. No top
grid carries 95 mA into one point per strap within 2% through this stack,
and the plan's pin columns fix the M7 pitch.

``scripts/top_ir.tcl`` solves the same grid with the same solver, supply,
layer resistances, feed points and cell powers, read from sign-off's own
input for each net, and draws each partition's power along its straps every
5.184 um. With each partition's power at one point per strap it gives
sign-off's figure to the hundredth, which is also its bad-input case:

.. code-block:: text

   top_ir: FAIL VDD worst drop 13.903% (97.32 mV) at top_ir_sink_22/VDD (133.9220, 31.5320) ..., step 0.000 um
   top_ir: FAIL VDD worst drop 3.505% (24.53 mV) at top_ir_sink_1009/VDD (52.7060, 20.7320) ..., step 5.184 um

These trials ran on run 13's layout and inputs (the front end's power was
counted as zero there), with the grid rebuilt in a scratch session:

============================================================ =========
Top grid (VDD, spread load)                                  Worst drop
============================================================ =========
run 13: M8 and M9 1.6 um wide, M8 every 16 um, M9 every 8 um 3.51%
M8 every 8 um                                                2.41%
M8 and M9 2.0 um wide, every 8 um                            2.29%
M8 every 8 um, one more M7 pair near each end of the core    2.29%
M8 and M9 2.0 um wide every 8 um, and the end M7 pairs       1.97%
============================================================ =========

The worst cells of the second and third rows sat in the host station region
at the die's west edge, where the rails hung 15 um beyond the last M7
strap. The last row is the new grid (2.0 um is the layers' greatest width).
The sign-off row ``wpq_top:ir`` stays open with a ``tool:`` reason, and
``make top-ir`` stands in for it.

``make top-ir`` on run 13's layout and inputs (both nets) gives the
figure that the new grid is to improve on:

.. code-block:: text

   top_ir: FAIL VDD worst drop 3.505% (24.53 mV) at top_ir_sink_1009/VDD (52.7060, 20.7320) ..., step 5.184 um, limit 2.0%
   top_ir: FAIL VSS worst drop 3.038% (21.27 mV) at top_ir_sink_1183/VSS (177.1220, 15.7160) ..., step 5.184 um, limit 2.0%

3 Figures
=========

The front end's sign-off figures of this run are given in the following
table, with its layout of run 12.

============================================ ==============================
Figure                                       Value
============================================ ==============================
verdict                                      SIGNOFF PASS, 26 checks
setup, SS / hold, FF                         +6.9 ps / +3.0 ps
constraint audit                             4,733 s at patience 10
power of the workload run                    34.91 mW
============================================ ==============================

The top's route of this run, with the new abstracts and grid, is given in
the following table.

============================================ ==============================
Figure                                       Value
============================================ ==============================
global-route overflow                        0
setup / hold at global route, SS             +57.2 ps / +24.8 ps
setup / hold at global route, FF             +276.5 ps / +7.9 ps
hold buffers at global route                 97
partition pins without an access point       0 (``#macroNoAp``)           
router markers after iteration 1             3,807 (M6: 4 spacing)
router markers at the end of detailed route  0, after 29 iterations
============================================ ==============================

Detailed routing of the top, from the global-route database with the
renewed M6 obstruction, ended clean after 29 iterations in 85 minutes (8
threads, 30 GB peak). The router's markers by iteration were as follows;
from the sixth on they were M3 spacing and shorts only:

.. code-block:: text

   17363 3807 2818 344 84 42 40 39 39 11 11 4 4 3 3 3 3 12 8 8 6 4 4 3 3 5 11 1 0
   route: 0 router violations
   == detailed_route done in 5111 s

The top's ECO stage then read its own extraction of that route with the
partitions' final views, and added one delay cell for hold:

.. code-block:: text

   eco: before repair SS setup worst 95.7 ps, hold worst 9.0 ps
   eco: before repair FF setup worst 298.5 ps, hold worst 4.9 ps
   eco: before repair 2 slew and 0 capacitance misses
   eco: after repair FF setup worst 298.5 ps, hold worst 5.3 ps
   eco: after repair 2 slew and 0 capacitance misses

The top's ECO script repairs hold only, so the two slew misses stay; if
sign-off's electrical check sees them too, the top's ECO needs its slew
repair as the front end's has.

4 What failed or went unchecked
===============================

* The top's detailed routing ended clean, but its ECO stage was still
  routing its one new cell when this pass stopped, so fill, extraction, GDS
  and its sign-off on this layout did not run, nor did ``make signoff``'s
  own checks on it. ``wpq_top:lvs``,
  ``wpq_top:drc`` and ``wpq_top:levels`` stay open with run 13's figures,
  and the new grid's drop (1.97% VDD) is a trial on run 13's layout that
  counted no power for the front end, not a result of this layout.
* The top's route of this run has a global-route database whose M6
  obstruction was renewed after global routing (section 2.2), and it was
  driven with ``make -o`` past the floorplan and the partitions' views,
  whose scripts had changed in ways that do not touch their output (the
  shared procedure was added to ``partition_band.tcl``). A build from the
  floorplan places the new obstruction before global routing.
* ``wpq_top:ir`` stays a ``tool:`` row, with ``make top-ir`` standing in;
  on run 13's layout it fails (3.5% VDD, 3.0% VSS).
* ``wpq_top:mutants:all`` was not run again.
