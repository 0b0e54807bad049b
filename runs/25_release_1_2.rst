=====================================================
Run 25: release 1.2, the 1.0 GHz grade from one build
=====================================================

1 What was run
==============

``make -j4 signoff-1ghz NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh
clone of main at commit ``f64cc09``, placed beside the specification's
lock as the working checkout is, with no build folder (started 07:20:38
UTC). The commit carries the grade's fifth front-end attempt (section 3)
and runs the grade's build and the 850 MHz reference of the drop-in check
in one make. The make was not left to run alone, and the record says where:

- At 08:38 the kernel's out-of-memory killer stopped the front end's
  detailed route (19.4 GB). Beside it ran the top's detailed route
  (18 GB), the 850 MHz rebuild of section 6 and an experiment that ran the
  front end's new ECO stage on an earlier route. The make was stopped
  there, and the experiment was stopped for good.
- The top's detailed route, then near its end, was left to finish alone
  (08:43, no marker). The front end was taken on by make in the same
  folder, from its global-route database (``make -C build/grade_1ghz
  GRADE_VARS ... build/wpq_frontend/final.gds`` and the views, 08:40 to
  09:54).
- ``make -j4 signoff-1ghz`` was then started again in the same folder
  (09:57). It found both partitions built and went on with the top's ECO
  stage.
- The bank's and the front end's sign-off runs and their two further DRC
  draws were started by their own make targets (``make
  build/signoff_status/CONFIG ...``, with ``--record``) while the top was
  built. The second make found them done.

Every stage ran once, from an empty folder, with the recipe of one commit,
except the front end's detailed route, which ran twice (the first run
killed). Its ECO stage printed, line for line, the repair that the
experiment had printed on the earlier route.

======================================== ===================================
Step                                     Time (UTC)
======================================== ===================================
build, first make                        07:20 to 08:38 (stopped)
front end from its global route          08:40 to 09:54
build, second make (the top's ECO stage  09:57 to 10:37
and after)
bank sign-off and both DRC draws         09:07 to 09:45
front end sign-off and both DRC draws    10:04 to 12:21
top sign-off, first run                  10:37 to 11:38 (``power``, ``ir``,
                                         ``levels`` could not read the front
                                         end's report)
top DRC draws (seeds 2 and 3)            10:37 to 13:12
project checks                           10:37 to 11:48
top sign-off, second run                 12:21 to 13:10
mutant proofs, run again                 12:18 to 12:22
======================================== ===================================

The front end's sign-off took 2 h 17 min, most of it in the timing
check's audit of its 6,400 ports, which ran single-threaded for 2 h at
this run's load.


2 Sign-off
==========

===================== ========================================================= ========= ========= ===========
Configuration         Verdict                                                   Setup SS  Hold FF   Drop
===================== ========================================================= ========= ========= ===========
``wpq_bank_1ghz``     SIGNOFF PASS, 28 checks                                   +10.6 ps  +7.7 ps   0.94%
``wpq_frontend_1ghz`` SIGNOFF FAIL, 25 checks passed; failed: ``slack``         +4.2 ps   -3.2 ps   0.37%
                      (hold, one shift hop), ``electrical`` (slew, 47 pins)
``wpq_top_1ghz``      SIGNOFF FAIL, 26 checks passed; failed: ``ir``,           +14.0 ps  +7.0 ps   2.00% VDD,
                      ``levels``; open: ``mutants``                                                 2.13% VSS
===================== ========================================================= ========= ========= ===========

Every run wrote its figures to ``runs/signoff.csv`` (``--record``), the
grade's first rows. Both further DRC draws (``--seed 2``, ``--seed 3``)
passed on each level. The front end's and the top's misses stand
in ``signoff/pending`` with their figures and causes, so that a later run
reads them as open; the runs of this record were made before those rows
were written, and were not run again. Report excerpts are in
``runs/reports/signoff_CONFIG.txt``.

=================================== ===================== =====================
Figure (sign-off)                   850 MHz (run 22)      1.0 GHz (run 25)
=================================== ===================== =====================
power of the workload run, bank     66.0 mW               77.1 mW
power of the workload run, front    34.9 mW               41.6 mW
end
power of the workload run, top      318.5 mW              372.8 mW
port-register skew, bank / front    36.0 / .. ps          42.9 / 15.5 ps
end / top                           / 45.2 ps             / 45.2 ps
SLVT share of cells, whole design   3.85%                 4.12%
=================================== ===================== =====================


3 Front end, attempt 5
======================

3.1 What was changed, and why
-----------------------------

Attempt 3 (run 24) missed setup into clock-gate enables fed from ports
(-7.5 ps) and hold on one shift hop (-2.7 ps). The paths were read:

- ``hs_valid[3]`` reaches 26 clock gates through three ``BUFx2`` in a
  row (48, 76 and 85 ps, with edges of 75 to 122 ps), and ``ICGx1`` then
  needs 55.7 ps of setup at a 109 ps edge. The ECO stage's repair had
  judged the buffers that it added on nets without wires, and saw the path
  37 ps better than its reroute left it. Attempt 4 freed the clock gates
  for the resizer; it resized none.
- The shift hop ``g_port[1].u_input.incoming[285]_reg`` to
  ``incoming[250]_reg/SI`` is a flop's output straight into the next
  flop's scan input, between registers behind two copies of one clock
  gate on different first-level branches of the tree. A hold repair to
  8 ps (attempt 4) added 2,500 cells, most on functional paths, and cost
  setup.

Attempt 5 keeps attempt 3's tree, route and repair (setup 30 ps, slew and
capacitance 20% inside their limits), repairs hold to 5 ps, and then edits
the routed database in its ECO stage (``flow/eco_wpq_frontend_1ghz.tcl``):

- every ``BUFx2`` or ``BUFx3`` in the chain into a clock-gate enable with
  under 60 ps of setup slack becomes a ``BUFx6f`` of its own threshold
  voltage: 186 enables, 48 buffers;
- every scan input with under 12 ps of hold slack gets a ``BUFx2``: 7,013
  hops. The scan input is held off by ``scan_en`` in the functional mode,
  so these buffers lengthen no functional path.

3.2 Result
----------

The ECO stage printed the same repair as the experiment on the earlier
route (section 1): setup +30.3 ps at SS and hold +5.0 ps at FF after the
repair (497 cells added, 8 resized), then the edits (+4.3 ps of hold at FF
on the wires before the reroute), 61,734 nets routed again with no
marker in 2,240 s. Sign-off of the front end:

=============================== ================= ================= =================
Figure (sign-off)               Attempt 1         Attempt 3         Attempt 5
=============================== ================= ================= =================
setup, SS                       -11.9 ps          -7.5 ps           +4.2 ps
hold, FF                        +2.4 ps           -2.7 ps (1 end)   -3.2 ps (1 end)
slew, limit 320 ps              26 pins over, FF  passes            47 pins over, SS
=============================== ================= ================= =================

- Setup is met. The worst path is now ``hash_sel_reg`` into the clock gate
  ``_77616_`` (+4.2 ps), the family that limited the first route.
- Hold fails on the same shift hop as in attempt 3,
  ``g_port[1].u_input.incoming[285]_reg/QN`` into
  ``incoming[250]_reg/SI`` (-3.2 ps at FF). The stage buffered every scan
  input that it read below 12 ps, and not this one: on the wires before
  its reroute it read the hop at 12 ps or more. On the final database
  OpenROAD's own timer reads the same -3.18 ps as sign-off, with the
  capturing flop clocked 25.6 ps after the launching one (their gates
  ``_77654_`` and ``_77654__clone_1`` hang on different first-level
  branches of the tree).
- Slew fails on 47 pins at SS (7 at TT, 2 at FF): outputs of scan flops
  (``SDFHx1``, ``QN``) and the loads on them, among them the inputs
  of the new hop buffers (16 of the 47 pins are theirs, 15 are flop outputs; worst 585 ps at ``eco_hop_280717336/A``, on
  ``ms_mask[90]_reg/QN``). The edits ran after the stage's slew repair,
  so nothing repaired the nets that the new buffers joined.

Attempt 5 is the last of the run. The front end's two misses stand in
``signoff/pending`` with their figures, paths and causes. Both are
implementation misses, and neither needs an RTL change: the next build
puts the hop buffers in before the stage's slew repair, and buffers the
last hop in a stage after the reroute that routes only the nets it
changes.


4 Top
=====

The top's ECO stage repaired setup from +4.1 ps to +12.3 ps at SS and
hold from -10.0 ps to +12.0 ps at FF on the wires before its reroute (774
cells added, 6 resized, buffer removal skipped as in run 24), and its
route ended with no marker (2,259 s).

The top's first sign-off run, started by the make at 10:37, ran while the
front end's own run still held its folder, and the make had taken the
front end's run as done (its second start of that run was refused, and
left a status of 2). The top's ``power``, ``ir`` and ``levels`` checks
read the front end's report, which did not exist yet, and failed on that;
its other checks passed, ``drc`` and ``lvs`` among them, and ``mutants``
left the same five survivors. The top's run was started again by its make
target once the front end's run had ended (12:21 to 13:10), and its
figures below are from that second run.

- Setup +14.0 ps at SS and hold +7.0 ps at FF against the partitions'
  final views; port-register skew 45.2 ps against 50 ps.
- ``ir`` fails on VSS: 2.13% (14.9 mV) against 2.0% at ``u_bank1``'s node
  (144.1, 229.0 um), where the analysis puts the whole bank's power at one
  node of each of its straps. The other banks' nodes read 1.96 to 1.99%,
  and VDD 2.00% (passes). At 850 MHz the same node read 1.83% (run 22).
  The drop grows with the banks' power, 77.1 mW against 66.0 mW. The
  specification's estimate of about 18% more power held (the banks: +17%).
  The analysis names the place: the banks' column at x = 144 um, where
  each bank's M6 straps meet the top's M7 pair at 143.1 and 144.9 um. The
  grid was not changed in this run. More M7 strap and via area at that
  column is a change of the top's grid for the grade alone, which needs its
  review first; it stands in ``signoff/pending`` with these figures.

The top's power in the workload run is 372.8 mW (850 MHz: 318.5 mW,
+17.0%).


5 Project checks
================

Every project check ran in the make on this folder's sign-off outputs,
except as noted. Excerpts are in ``runs/reports/make_signoff_1ghz.txt``.

=============================== ================================================================
Check                           Result
=============================== ================================================================
flat timing, ``func``, SS       pass; setup +4.2 ps (``u_frontend/hash_sel_reg`` into
                                ``u_frontend/_77616_/ENA``), hold +8.6 ps
flat timing, ``func``, FF       fail; hold -3.2 ps (TNS -6.9 ps), the front end's shift hop;
                                setup +168.6 ps
flat timing, ``shift``          SS passes (setup +684.3 ps, hold +8.6 ps); FF fails on the same
                                hop
insertion, flat, SS late        325.2 to 528.4 ps over 44,305 pins (cap 595 ps)
port register skew, SS / FF     45.7 ps / 25.4 ps over 5,313 registers
``make top-ir``, drawn load     fail; 2.066% VDD at ``top_ir_sink_812`` (223.8, 9.7 um, the
                                south edge under ``u_bank3``), 1.976% VSS (run again after
                                the top's second sign-off run, which its input comes from)
``make top-ir``, equal parts    1.974% VDD, 1.691% VSS (not judged)
layout figures                  pass; SLVT 4.12% of 185,917 cells (bank 5.08%, front end
                                2.21%, top 5.90%), widest channel 8.64 um, utilization bank
                                60.28%, front end 65.68% routed
scan shift                      pass, 12 chains, 9,106 cycles at 10 ns
four-state reset simulation     pass, on the ECO's RTL; ``host_wr_ready`` high 55.7 ns after
                                release
router markers                  0 on all six routes (detailed and ECO route of each level)
drop-in check                   pass; the top's outline and 2,720 pins, the bank's outline and
                                952 pins and the front end's outline and 6,404 pins equal the
                                850 MHz floorplan's and placed abstracts'
power sources                   the top's configuration matches its grid
mutant proofs                   failed in the make: the copy of the sources took the grade
                                folder's relative link to them, and every patch was left
                                undecided (six of six); with the copy through links (commit
                                ``a360625``) and run again on this build, the five survivors
                                are proved and mutant 95 fails as it must
=============================== ================================================================

Flat timing fails only on the front end's hop, which its own sign-off
reads alike (-3.2 ps). Its worst setup path is the front end's clock-gate
enable behind ``hash_sel_reg``, +4.2 ps, as in the front end alone.


6 The 850 MHz build
===================

Since release 1.1, ``flow/eco.tcl`` legalizes cells that its repair
resized and takes options that only the grade sets, so every 850 MHz ECO
stage and all stages after it were out of date. They were rebuilt once in
run 22's own folder (its clone brought up to main at commit ``b97a258``,
whose 850 MHz stage inputs equal those of ``f64cc09`` and of the release
commit), with the same make targets and thread count as run 22 (``make
NUM_CORES=4 build/LEVEL/final.gds ... views-final``, 07:07 to 11:54, beside
this run's build; it was stopped twice by hand to leave memory to this run, the second time before the top's ECO stage,
each time taken on by make in the same folder). Make rebuilt the ECO
stages of the bank, the front end and the top, their final stages, GDS and
views, and the bank ECO from its patch on. Every result was compared with
the copy kept from run 22:

========================================= =========================================
File                                      Against run 22
========================================= =========================================
``7_2_eco.odb``, ``8_final.odb``          identical (bank, front end, top)
``final.gds``, ``final.def``, ``final.v`` identical (bank, front end, top, ECO bank)
``final.spef``                            identical except ``*DATE`` (all four)
``8_final.odb`` and GDS of the ECO top    identical
final views (LEF, SS, TT, FF Liberty,     identical (bank, front end, ECO bank)
their SDC)
========================================= =========================================

So the 850 MHz release is unchanged: one rebuild of its changed stages gave
GDS, DEF and netlists byte-identical to run 22's. Then, at commit
``a360625`` (whose build inputs are the release commit's), make in that
folder with the same targets rebuilt nothing: it checked the synthesis and
scan stamps by their content and ran no stage (4.6 s). At the release commit
(the first whose message begins "Release 1.2 (run 25)", ``44e7b5f``) the
same make in that folder again rebuilt nothing (2.3 s).


7 Hand-off
==========

``make handoff-1ghz`` wrote 27 files into ``build/handoff/1ghz`` (996 MB)
after the top's second sign-off run: the flat GDS of the whole block, the
LEF and the SS, TT and FF Liberty of both partitions, the netlist, the
SPEF of each corner and the SDC of each mode of every level. The grade's
routed layout pictures are in ``doc/`` (``layout_bank_1ghz_routed.png``,
``layout_frontend_1ghz_routed.png``, ``layout_top_1ghz_routed.png``).

8 Not run or open
=================

* ``wpq_frontend_1ghz``: hold -3.2 ps at FF on one shift hop, and slew
  over 320 ps on 47 pins at SS (7 at TT, 2 at FF), in ``signoff/pending``
  (section 3). The grade is not signed off.
* ``wpq_top_1ghz``: the drop on VSS, 2.13% against 2.0%, in
  ``signoff/pending`` (section 4); the grid change that the analysis names
  is not built. ``mutants`` stays open on its tool row, with ``make
  mutant-proofs`` standing in.
* Flat timing fails hold at FF on the front end's hop (section 5).
* ``signoff run --release`` was not run on this build.
* The first top sign-off run, the front end's console log and the mutant
  proofs' first result were spoiled by steps that ran side by side in the
  same folder (sections 1, 4, 5); each figure above names the run that
  made it.

