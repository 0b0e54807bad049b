============================
Interlaken-WPQ hand-off note
============================

1 Design and views
==================

Interlaken-WPQ is the persistent write-pending queue of a CXL Type 3 memory
expander, in ASAP7 at 850 MHz. The top ``wpq_top`` holds four hardened banks
``wpq_bank`` and one hardened front end ``wpq_frontend``.

``make handoff`` writes the views of the frozen design to
``build/handoff/frozen`` and those of the ECO to ``build/handoff/eco``. Each
set holds the flat GDS of the whole block with the partitions merged into
the top, the LEF abstract of each partition and its Liberty timing models at
SS, TT and FF, and for every level the Verilog netlist, the SPEF of each
corner from its sign-off run and the SDC of each mode (27 files a set:
967 MB for the frozen design in run 31; the ECO's set, 975 MB in run 29,
was not written in run 31). The kit's extraction rules have one corner, so the three SPEF
files of a level hold the same extraction; the corners differ in the
cells' Liberty.

The 850 MHz build with the macro clock gates and the mended bank clock
tree (run 31) is not signed off. The bank, the ECO bank and the front end
pass sign-off; the top passes every check but the sign-off command's
``mutants`` row (tool), for which ``make mutant-proofs`` stands in. The top
with the ECO bank is built on run 31's ECO bank but has no sign-off run on
it (on the bank before the mend it was open on the same row alone, run
29).
Flat timing passes in both modes, with hold +1.1 ps at FF inside the front
end; the top's ECO stage repairs hold with the views' late derate taken
out (section 3). Every register file's clock pin leads the bank's flop
mean by 43.8 to 59.9 ps at FF (``make macro-lead``, at least 42 ps), and
by 44.8 to 60.5 ps in the ECO bank. The frozen design's views are written
from run 31; the ECO's set is not, until its top's sign-off run.

2 Budgets
=========

The clock, power and floorplan budgets of the Interlaken-WPQ specification
(sections 2, 8, 9 and 10) are listed in the following table, with each macro
counted at its Liberty power plus 1.5 mW. At the top, sign-off lumps each
partition's power at one point a strap, and ``make top-ir`` draws it where
the partition's own cells and register files draw it. Both pass.

========================================== ================ ===========================
Figure                                     Budget           Measured (run 31)
========================================== ================ ===========================
``clk_core`` period, ``func``              1.176 ns
``clk_apb`` period, ``func``               10 ns
both periods, ``shift``                    10 ns
setup and hold uncertainty, every mode     35 ps, 8 ps
insertion, top, port to partition pin      240 ps
insertion, partition, pin to flop or macro 280 ps
insertion with 5% derate and port driver   572 ps
insertion cap, flat, late at SS            595 ps           351.7 to 538.5 ps
static drop, each partition                1.0%             bank 0.74%, front end 0.35%
static drop, top, sign-off                 2.0%             1.38% VDD, 1.47% VSS
static drop, top, ``make top-ir``          2.0%             1.39% VDD, 1.32% VSS
static drop, both levels                   3.0% per rail
``wpq_bank`` utilization                   54% at floorplan 60.59% routed
``wpq_frontend`` utilization               52% at floorplan 62.44% routed
channel between partitions                 at most 12 um    widest 8.64 um
========================================== ================ ===========================

The port budgets are listed in the following table, with every port driven
by a ``BUFx2_ASAP7_75t_L`` and loaded with 4 fF. The top's ``host_*``,
``media_*``, ``flush_*`` and ``apb_*`` budgets are the specification's
(section 3), and its scan and ``shift`` rows come from its sign-off
configuration. The partitions' 706 ps is the specification's, 40% of the
period for the other partition and 20% for the top's route (section 4.3).

=============== ========================= ====== ========= =========
Level           Ports                     Mode   Input     Output
=============== ========================= ====== ========= =========
top             ``host_*``, ``scan_*``    func   470 ps    470 ps
top             ``media_*``               func   590 ps    640 ps
top             ``flush_*``               func   530 ps    530 ps
top             ``apb_*``                 func   4.5 ns    4.5 ns
top             ``scan_*``                shift  4.0 ns    4.0 ns
top             every other port          shift  470 ps    470 ps
bank, front end ``scan_*``                shift  4.0 ns    4.0 ns
bank, front end every other pin           both   706 ps    706 ps
=============== ========================= ====== ========= =========

3 How the views were made
=========================

Each partition's Liberty is written by ``write_timing_model`` in one
OpenROAD session per corner, from the routed database, its extracted
parasitics and propagated clocks. A session loads its own corner's cells
only, because with several corners loaded every model takes the slow
clock-to-output and hides hold misses at the top. The SDC read there is a
copy of the ``func`` SDC without ``set_driving_cell``, because the model
writer adds the clock port's driving cell (about 25 ps) to every arc, and
the top drives the pins with its own cells. The SDC handed over keeps it.

The model writer keeps the late arrival of each output, and the session
has the partition's own derate in force (early 0.95, late 1.05), so every
clock-to-output arc, in every corner's view, is the late-derated one. A
top that applies its own derate to those arcs again reads hold about 5%
of the partition's clock-to-output better than the partition's netlist
gives, and setup about 5% worse: at FF, ``u_frontend``'s ``ms_mask[50]``
comes 191.8 ps after the ``clk_core`` pin against the views and 183.0 ps
in flat timing (run 28). When it repairs hold, the top's ECO stage therefore reads
the partitions' arcs with an early derate of 0.95 / 1.05
(``set_timing_derate -early -cell_delay 0.9048`` on the library cells
``wpq_bank`` and ``wpq_frontend``), which puts that output at 182.7 ps
(OpenSTA on run 28's routed top).
Hold at the chip against these views needs the same derate on the two
cells; the top's own SDC, which sign-off reads, does not carry it, and
flat timing is the top's hold figure.

``fakeregfile_64x64`` has a typical Liberty only, and every session reads
that file, so the bank's SS and FF models are written with typical macro
data under the bank's 10% macro derate. No arc of these models passes a
macro, since every bank pin is registered inside the bank. Timing into and
out of the macros, in the bank's sign-off and in flat timing, rests on
typical data and is an estimate.

4 ECO
=====

The ECO applies the rule of the Interlaken-WPQ specification, section 12. A
same-source write matched in the cycle in which its line's youngest entry is
picked for drain no longer merges into data already being read, and takes a
new entry behind the picked one at its source's tail. The change is a
placement ECO on the bank's one-cycle match path beside the macros. The bank
keeps its outline, pins, abstract and port budgets, so the front-end and top
databases are reused as they are and the insertion cap still holds. The
ECO's figures are listed in the following table.

The figures are from run 31, the ECO on the frozen bank with the macro
clock gates and the mended tree. Sign-off counts every net whose wires
differ, and the ECO routes every signal net again from the global route's
guides.

================================================ ==========================================
Figure                                           Value
================================================ ==========================================
cells added                                      545 (501 of the patch, 43 tap buffers on
                                                 old nets that the patch loads, 1 by the
                                                 repair)
cells resized                                    30, in place: 26 to another threshold
                                                 voltage, 4 flops to the next drive for slew
cells removed                                    286, the old merge logic
cells of the frozen bank moved                   1, a resized flop, by 0.054 um
nets with changed connections                    1,137
gated registers, SS setup, frozen and ECO        +120.9 ps, +33.7 ps
gated registers, FF hold, frozen and ECO         +13.1 ps, +12.7 ps
bank, SS setup and FF hold, sign-off             +16.5 ps, +8.4 ps (frozen +33.8, +8.7)
``[frozen]`` of the bank ECO                     pass, 7 of 7 items, 287 listed changes
``[frozen]`` of the top with the ECO bank        not run on run 31's ECO bank (run 29: pass,
                                                 26 of 26 items, core box excepted)
sign-off of the bank ECO                         SIGNOFF PASS, 28 checks
sign-off of the top with the ECO bank            not run on run 31's ECO bank (run 29:
                                                 SIGNOFF OPEN, mutants open (tool))
================================================ ==========================================

5 Speed grade 1.0 GHz
=====================

``make handoff-1ghz`` writes the 1.0 GHz grade's views to
``build/handoff/1ghz``: the same set as the 850 MHz designs' (the flat GDS,
each partition's LEF and its Liberty at SS, TT and FF, and for every level
the netlist, the SPEF of each corner and the SDC of each mode), built from
the frozen RTL with the ECO's patch. The grade drops in for the 850 MHz
top: its outline, its pins on the same sides in the same order, the
partitions' outlines and pins, the instance names, clocks, modes and port
prefixes are unchanged, and the drop-in check of ``make signoff-1ghz``
compares them with the 850 MHz floorplan and abstracts (run 25: the top's
outline and 2,720 pins, the bank's outline and 952 pins and the front
end's outline and 6,404 pins, all equal).

What differs from 850 MHz is listed in the following table: the 850 MHz
build with the macro clock gates and the mended bank tree (run 31) against
the grade's release 1.2 build (run 25), which has neither.

========================================== =================== ===================
Figure                                     850 MHz (run 31)    1.0 GHz (run 25)
========================================== =================== ===================
``clk_core`` period, ``func``              1.176 ns            1.0 ns
partition port budgets                     706 ps              600 ps
top port budgets                           specification,      the same, in ns
                                           section 3
SLVT share of cells                        4.03%               4.12%
bank clock trunk                           tree's own wires    wide wires above
                                                               the leaf level
insertion, flat, late at SS                351.7 to 538.5 ps   325.2 to 528.4 ps
power of the workload run, bank / top, TT  53.2 / 267.3 mW     77.1 / 372.8 mW
static drop, bank / front end              0.74% / 0.35%       0.94% / 0.37%
static drop, top, sign-off                 1.38% / 1.47%       2.00% / 2.13%
========================================== =================== ===================

The budgets of section 2 hold for the grade with the period and the
partitions' budgets above; the top's port budgets stay in ns, because they
are the time that the chip spends outside the block. The views' pins,
sides and order are the 850 MHz ones, so only the views change at
integration.

The grade's views are release 1.2's build, without the repairs of the
RTL. The grade with the repairs has its bank and its front end signed
off (runs 26 and 28, and run 30), and its top built to GDS, whose full
sign-off run ended unread with its session (run 30). These builds came
before the bank's tree stage was mended. Release 1.2's grade is not signed
off (run 25), and its views
are handed over with the misses of run 25's record:

- the front end misses hold by 3.2 ps at FF on one shift hop
  (``g_port[1].u_input.incoming[285]_reg`` to ``incoming[250]_reg/SI``)
  and slew on 47 pins at SS (worst 585 ps against 320 ps), on scan flops'
  output nets;
- the top's drop on VSS is 2.13% against 2.0% in sign-off, and ``make
  top-ir`` reads 2.07% on VDD; the grid change that the analysis names,
  at the banks' column at x = 144 um, is not built;
- ``mutants`` of the top stays open on its tool row, as at 850 MHz.

The front end's Liberty views carry the hop as it is; the hop is inside
the partition and changes no arc of its model.
