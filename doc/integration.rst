====================================
Interlaken-WPQ integration notes
====================================

1 Block
=======

``wpq_top`` is the persistent write-pending queue of the controller, a
block of 267.8 x 312.8 um in ASAP7 for 850 MHz. It takes line writes from
four host ports on its west edge and writes them to two media ports on its
east edge. APB, the flush sideband, clocks and resets enter on the north
edge, and scan on the south edge. It contains one front end and four banks,
each a hardened partition, and it uses metal 1 to 7 for signals and metal 8
and 9 for power. The ports are given in the Interlaken-WPQ interface
specification, section 2, and the design in the Interlaken-WPQ
specification.

The hand-off holds the views of section 2, the flat GDS of the frozen
design and of the ECO, and this note.

2 Views
=======

Every view is built from a clean checkout by ``make signoff``, which runs
every level to GDS, the ECO included, and then signs each level off. Views
are written under ``build/LEVEL/`` and are never committed. They are listed
in the following table.

================= ============================ ==================================== ===================
View              Levels                       Form                                 Make target
================= ============================ ==================================== ===================
netlist           bank, front end, top         synthesized, then scan, then final   ``synth-LEVEL``,
                                                                                    ``scan-LEVEL``,
                                                                                    ``views``
LEF abstract      bank, front end              ``LEVEL.lef``, pins on metal 4 to 6  ``views``
Liberty           bank, front end              ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,  ``views``
                                               ``LEVEL_FF.lib``, one corner each
SPEF              bank, front end, top         one per corner, from the final       ``views``
                                               layout
SDC               bank, front end, top         ``LEVEL_func.sdc``,                  committed in
                                               ``LEVEL_shift.sdc``                  ``constraints/``
GDS               top, flat                    frozen design and ECO                ``signoff``
================= ============================ ==================================== ===================

A partition's LEF abstract blocks metal 1 to 5 over the whole block,
including the band between its core and its edge, where its own router runs
pin-access wires, except for a window around each signal pin on that layer:
the pin grown along the edge by the layer's minimum spacing and inward by
0.072 um, with the layer's minimum width as design-rule width. An
integrator reaches each pin from outside the block on the pin's own layer
and track. Metal 6 is left out of the abstract, because the global router
derates the layer above a block's highest obstruction; the top places the
same obstruction on metal 6 as a routing obstruction of its own, with
0.072 um beside each pin, since the detailed router spaces a top-level
obstruction by its real width.

Each Liberty view is written in an OpenROAD session with only its own
corner loaded, because with several corners loaded the fast view gets the
slow clock-to-output and hides hold misses at the next level. The views are
written from an SDC without the driving cell on the clock port, since the
timing-model writer adds it to every arc. The session has the partition's
derate in force, and the writer keeps each output's late arrival, so every
clock-to-output arc is the late-derated one (1.05 times the netlist's delay
in each corner): hold at the chip against the views needs an early derate
of 0.95 / 1.05 on the cells ``wpq_bank`` and ``wpq_frontend``, as the
top's ECO stage applies (hand-off note, section 3). The macro views are typical only,
so every timing figure that passes through a macro is an estimate and
carries a 10% derate.

3 Ports
=======

The port budgets of the ``func`` mode are listed in the following table.
They count from the mean clock arrival at the block's port registers. Every
port is assumed to be driven by a ``BUFx2_ASAP7_75t_L`` and loaded with
4 fF, and every port that switches has a buffer or register beside it.

==================================== ======= ===================== =============
Ports                                Edge    Budget outside        Clock
==================================== ======= ===================== =============
``host_wr_*`` inputs                 west    470 ps input          ``clk_core``
``host_wr_ready``, ``host_cpl_*``    west    470 ps output         ``clk_core``
``media_wr_*`` outputs               east    640 ps output         ``clk_core``
``media_wr_ready``                   east    590 ps input          ``clk_core``
``flush_req``, ``flush_done``        north   530 ps each           ``clk_core``
``apb_*``                            north   4.5 ns each way       ``clk_apb``
``scan_in``, ``scan_out``            south   ``shift`` mode only   both
==================================== ======= ===================== =============

``media_wr_ready`` is used in the same cycle to load the media station's
output register, so the DDR controller must drive it within its 590 ps.
Every host and media port has one register behind it, so a neighbour sees
one cycle of latency per direction. The measured skew at the port registers
and the flat setup and hold slack are listed in the targets table of the
README.

4 Clocks
========

``clk_core`` (1.176 ns) and ``clk_apb`` (10 ns) are asynchronous to each
other. In ``shift`` mode both run at 10 ns with ``scan_en`` high.

The link-layer and DDR-controller neighbours are balanced to a
``clk_core`` insertion of at most 595 ps at SS, measured flat from the
block's clock port to every flop and macro clock pin, with derates and the
port's driving cell included. The block is built for about 572 ps (240 ps
in the top and 280 ps in a partition, with the 5% late derate and 26 ps for
the driving cell). The measured insertion is listed in the targets table of
the README.

5 Resets
========

Both resets are active low and may be asserted asynchronously. Each must be
held low for at least its minimum length, with both clocks running, and
they may be asserted alone or together in any order (Interlaken-WPQ
interface specification, section 5.3). While ``rst_core_n`` is low, no host
or media transfer is accepted or offered. A host that was between the two
beats of a line must drop valid during the reset and restart the line from
its first beat. ``host_wr_ready`` rises once the configuration has been
replayed, within the bound of the Interlaken-WPQ interface specification,
section 5.1. ``apb_pready`` is low while ``rst_apb_n`` is low, and traffic
continues through an APB reset.

6 Power
=======

The block has one supply and one ground. It is fed at bump positions on
metal 9, through metal 8 and 9 meshes and metal 7 straps to the partitions'
metal 6 supply pins. The static drop limit of 3% per rail is shared as 2.0%
in the top and 1.0% inside a partition, with each of the 36 macros counted
at its Liberty power plus 1.5 mW (4.8 mW in the workload run, with its
clock pins gated). The supply pins and bump positions are listed in the following
table.

==================================== ===========================
Item                                 Value
==================================== ===========================
supply net names                     ``VDD``, ``VSS``
bump positions and pitch, metal 9    56 bumps of 16 um on a 40 um grid, 7 columns by 8 rows,
                                     first centre at (13.92, 16.384) um, VDD and VSS in a
                                     chessboard (``build/wpq_top/bumps.txt``)
static drop, worst rail              bank 0.74%, front end 0.35%; top 1.47% in sign-off's
                                     analysis and 1.39% with each partition's load where it is drawn
                                     (run 31)
power of the workload run            bank 53.2 mW, front end 34.9 mW, block 267.3 mW (run 31,
                                     estimate)
==================================== ===========================

Sign-off's drop analysis at the top puts each partition's whole power at
one point of each of its metal 6 supply straps, at the partition's centre.
The project's ``make top-ir`` solves the same grid with each partition's
power drawn where its own cells and register files draw it. Both pass
since the bank's metal 6 straps over its register files were widened to
0.544 um (run 21). A chip that feeds the block through other bumps should
repeat that analysis with its own bump map.

7 Erratum and ECO
=================

The frozen release carries one known erratum. A write from a host port to
a line whose previous write from the same port is still resident, and is
picked for drain in exactly the cycle the new write is matched in its bank,
merges into data already being read. Its bytes never reach the media port,
although its completion is returned (Interlaken-WPQ interface
specification, section 3.4). Software that avoids it must not rewrite, from
the same port, a line whose previous write from that port may still be
resident.

The ECO refuses such a merge, and the write takes a new entry behind the
picked one in its port's order (Interlaken-WPQ specification, section
12.1). It changes the bank only, on its match path beside the macros. The
spare cells of the frozen layout are too few for the change, so it is a
placement ECO: the resynthesized bank logic is placed into the routed bank
with no frozen cell moved, and every signal net is routed again. The bank keeps its outline, pins and port
budgets, so the front-end and top databases and the chip's views of them
are reused, and the insertion cap still holds. The bank's LEF is unchanged
(the build compares it), while its Liberty, netlist, SPEF and the flat GDS
are issued again.

8 Status
========

The block is not signed off. The state of each item of the build with
the macro clock gates (runs 28 and 29; the frozen bank's sign-off from
run 27) is listed in the following table.

================================================== ==========================================
Item                                               State (run 29)
================================================== ==========================================
sign-off of ``wpq_bank``, frozen                   SIGNOFF PASS, 28 checks (run 27)
sign-off of ``wpq_bank``, ECO                      SIGNOFF PASS, 29 checks (run 28)
sign-off of ``wpq_frontend``                       SIGNOFF PASS, 27 checks (run 28)
sign-off of ``wpq_top``                            SIGNOFF OPEN, 28 checks pass; mutants open, tool row
sign-off of the top with the ECO bank              SIGNOFF OPEN, 29 checks pass; mutants open, tool row
flat timing, both modes, SS and FF                 passes, frozen and ECO: hold +1.1 ps at FF inside
                                                   ``u_frontend``, setup +23.0 ps (ECO +17.2 ps) at SS
static IR drop with the real bumps, drawn load     passes: 1.39% VDD, 1.32% VSS (``make top-ir``); sign-off 1.38%, 1.48%
scan shift simulation through every chain          passes on the final netlists, frozen and ECO (12 chains each)
a second build from the same inputs                run 22: GDS, DEF, netlist and SPEF (but its date) repeat on every
                                                   level, and every database of the front end and the top; the bank's
                                                   databases differ in bytes from its global route on
================================================== ==========================================
