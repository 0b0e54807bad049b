====================
Interlaken-WPQ runs
====================

The runs that decided something are listed in the following table, with a
record of each. Slack is at SS in functional mode, in ns. A dash means that
the stage did not produce the figure.

=== ======================= ========== ======== ======== ====== ========= ======= ======= ============
Run Stage reached           Commit     WNS      TNS      Hold   Overflow  Markers DRC     Area (um2)
=== ======================= ========== ======== ======== ====== ========= ======= ======= ============
01  synthesis, all levels   e1bfd96    +0.138   0        -0.015 ..        ..      ..      ..
02  bank placement          ee511ef    +0.153   0        ..     0         ..      ..      8,818 core
03  front-end placement     ee511ef    +0.104   0        ..     0         ..      ..      18,245 core
04  top placement           ee511ef    +0.097   0        ..     0         ..      ..      79,891 core
05  bench and mutants       6912aae    ..       ..       ..     ..        ..      ..      ..
06  floorplan check, bad    720f22c    ..       ..       ..     ..        ..      ..      ..
07  top placement, resets   9f19cde    +0.192   0        ..     0         ..      ..      79,891 core
08  bank global route       ee511ef    +0.009   0        -0.003 0         ..      ..      ..
09  bank sign-off           9596d16    +0.028   0        +0.005 0         0       0       8,818 core
10  top route, timing only  67f4bae    +0.107   0        -0.009 0         ..      ..      79,891 core
11  front-end route, open   67f4bae    +0.002   0        -0.010 1,406     ..      ..      18,245 core
12  front-end sign-off      d231dc3    +0.007   0        +0.003 0         0       0       18,245 core
13  top sign-off, own       54d544e    +0.107   0        +0.002 0         ..      12,231  79,891 core
14  band, grid, FE signoff  9924dc6    +0.007   0        +0.003 0         0       0       18,245 core
15  top ECO, all sign-off   9ea6acd    +0.104   0        +0.001 0         299     0       79,891 core
16  probes on run 15's top  e7fb6a5    ..       ..       ..     ..        ..      ..      ..
17  all levels, empty build c3fc7a9    +0.093   0        +0.008 0         0       0       79,891 core
18  release, frozen and ECO 21e71f8    +0.093   0        +0.008 0         0       0       79,891 core
19  one make, frozen, ECO   2159ce4    +0.092   0        +0.007 0         0       0       79,891 core
20  release 1.1, fixes      722065d    +0.092   0        +0.008 0         0       0       79,891 core
21  release 1.1, bank grid  ae634f1    +0.088   0        +0.006 2         0       0       79,891 core
22  release 1.1, ECO order  08744ae    +0.088   0        +0.006 2         0       0       79,891 core
23  1.0 GHz trial, placed   a3b8345    +0.020   0        ..     28        ..      ..      79,891 core
24  1.0 GHz bank sign-off   24be5f1    +0.012   0        +0.000 46        0       0       8,818 core
25  release 1.2, 1.0 GHz    f64cc09    +0.004   0        -0.003 46        0       0       79,891 core
26  repairs, banks signed   bb5b645    +0.056   0        +0.008 17        0       0       8,818 core
27  repairs again, ECO fix  370f415    +0.056   0        +0.008 17        0       0       8,818 core
28  ECO taps, all sign-off  0039532    +0.009   0        +0.001 ..        0       0       79,891 core
29  top ECO, view derate    b352794    +0.090   0        +0.008 ..        0       0       79,891 core
30  grade Vt swap, FE pass  a949089    +0.027   0        +0.004 ..        0       0       18,245 core
31  bank macro lead mended  e7b58c9    +0.034   0        +0.009 5         0       0       8,818 core
=== ======================= ========== ======== ======== ====== ========= ======= ======= ============

Run 01's slack is the worst of the three levels with ideal clocks and no
wires (the front end's), and its hold is at the inputs before any repair.
The placement runs time ideal clocks, so hold is not judged there. Runs 09
and 10 give sign-off's extracted figures (run 10 against the front end's
tree-stage views), run 11 the flow's estimate at global route. Runs 12
and 13 give sign-off's figures, the top's against the partitions' final
views. The Markers column gives the router's markers at the end of the
level's last route (run 14: the top's detailed route; run 15: the top's ECO
route), and the DRC column sign-off's DRC markers on the deck's draw of
windows. Run 14's timing figures are the front end's sign-off on its run-12
layout. Runs 15 and 17 give the top's sign-off figures against the
partitions' final views (run 17's from a top run stopped before ``drc``);
run 17's markers are those of all six routes of the three levels, and its
DRC the two more draws of windows on each level and the partitions' own
runs.

Run 18 gives the top's sign-off figures against the partitions' final
views; its markers are those of all eight routes (six of the three levels,
two of the ECO bank), and its DRC the level runs and two more draws of
windows on each level and on the ECO bank. The ECO's stages ran in the
same folder at later commits (record, section 1).

Run 19 is the single ``make signoff`` from an empty folder that built and
signed off the frozen design and the ECO; its figures are the top's
sign-off against the partitions' final views, its markers those of all
eight routes, and its DRC the five configurations' runs and the two more
draws on each level and on the ECO bank. Six ECO checks ran in a second
invocation of the same make in the same folder, which rebuilt nothing
(record, section 1).

Run 20 is the build of release 1.1 from an empty folder, with the tree
stage's mirroring in a session of its own, flat timing's reference for
the port budgets narrowed to the top's own registers, ``make top-ir``
weighted by where each partition draws its load (it fails) and the ECO
bench's walk of linked entries inside ``merge_full``. Its figures are the
top's sign-off against the partitions' final views; the make was stopped
once and started again in the same folder, and the tops' runs were started
with make's own commands (record, section 1).

Run 21 is the build of release 1.1 from an empty folder with the bank's
metal 6 straps widened over its register files, which closed the top's
drop. Its figures are the top's sign-off against the partitions' final
views; its overflow is the bank's (2 GCells at global route, cleared by
the detailed router, every other level 0). The ECO bank's sign-off run
was repeated by hand after its frozen list was renewed (record,
section 1).

Run 22 is the build of release 1.1 from an empty folder with the ECO
stages taking wires up in the order of their IDs, so that the front end's
and the top's databases repeat byte for byte in a second build. No step
was repeated by hand, and every figure equals run 21's.

Run 23 is the 1.0 GHz grade's trial: synthesis and placement of its three
levels at 1.0 ns with ideal clocks. Its slack is the worst of the three
(the top's), and its overflow the bank's placement-stage estimate; the
front end and the top estimated none.

Run 24 holds the 1.0 GHz grade's first routes and repairs. Its row gives
the bank's sign-off after its second attempt (hold +0.2 ps; overflow at
its global route, cleared by the detailed router); the front end and the
top are in the record.

Run 25 is the build of release 1.2, the 1.0 GHz grade, from an empty
folder, taken on in the same folder after the kernel stopped the front
end's detailed route for memory (record, section 1). Its slack and hold
are the front end's sign-off (setup +4.2 ps; hold -3.2 ps on one shift
hop, listed in ``signoff/pending``); its overflow is the bank's at global
route (46 GCells, cleared by the detailed router, the other levels 0).
The same run holds the one rebuild of the 850 MHz ECO stages, whose GDS,
DEF and netlists are byte-identical to run 22's.

Run 26 built the 850 MHz design with its ECO and the 1.0 GHz grade from
the RTL with the ``QUEUE_EMPTY`` and register-file clock repairs, side by
side in two clean clones, and ended unfinished with the session. Its row
gives the 850 MHz bank's sign-off; its overflow is that bank's at global
route (17, cleared by the detailed router). The record gives the other
levels' state.

Run 27 built the 850 MHz design again from an empty folder on a new
machine, at a commit whose frozen levels' inputs are run 26's, and mended
the bank ECO's placement stage during the run. Its row gives the bank's
sign-off, which repeated run 26's figures; the record gives the other
levels' state.

Run 28 took run 27's build on in the same clone: the bank ECO again from
its patch with the tap buffers that timing needs, and every sign-off run
and the project's checks on the frozen design and the ECO. Its slack and
hold are the front end's sign-off, the least of its levels (setup
+9.3 ps, hold +1.1 ps); both banks and the front end pass, both tops are
open on the tool row ``mutants`` alone, and flat timing misses hold by
0.1 ps at FF on one path from the front end into the top. It also signed
off the grade's bank on the repaired RTL again and routed the grade's
front end with its shift-hop buffers placed before global routing,
through its ECO stage to its final views.

Run 29 ran the 850 MHz top's ECO stage again, in run 28's clone, with a
hold repair that reads the partitions' view arcs with an early derate of
0.95 / 1.05, since each view's clock-to-output is the late-derated one.
Its slack and hold are the top's sign-off against the views; both tops
are open on the tool row ``mutants`` alone, and flat timing passes. It
also ran the grade front end's sign-off, which fails on setup alone
(-9.2 ps at SS on 10 endpoints).

Run 30 gave the 1.0 GHz grade a stage after its ECO stages that swaps the
LVT logic cells of paths below 15 ps of setup slack to their SLVT twins on
the routed wires, and applies the swaps in a session that extracts
nothing. Its slack and hold are the grade front end's sign-off, which
passes (setup +27.1 ps, hold +3.8 ps); the grade's top was built again
through its ECO stage and passes timing in a partial sign-off run (+13.8 ps
/ +11.1 ps against the views). Its full run ended with the session,
unread: the checks that had reported by then passed, except the
``mutants`` tool row, and its verdict is not known.

Run 31 built the 850 MHz design with its ECO again on a new machine, with
the bank's tree stage mended so that every register file's clock pin
leads the bank's flop mean by at least 42 ps at FF, and the bank's ECO
stage repairing hold on the routed wires. Its row gives the bank's
sign-off, which passes with the lead at 43.8 to 59.9 ps; the lead check
fails on the layout before the mend (38.1 ps). The ECO bank and the front
end pass, the top is open on the ``mutants`` tool row alone, and flat
timing passes; the top with the ECO bank has no sign-off run on the new
ECO bank.
