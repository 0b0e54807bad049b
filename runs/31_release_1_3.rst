==================================================================
Run 31: the bank's macro subtree mended for its 42 ps lead at FF
==================================================================

1 What was run
==============

The machine was new, with no build folder. Two clean clones of main were
used, each with its own build folder:

- ``r850`` at commit ``3492f34``, the layout before the mend. It built the
  front end (``make -j3 NUM_CORES=4`` to its final views and GDS, from
  00:06 UTC on 2026-12-30) and the bank to its GDS, whose sign-off
  extraction (``signoff run signoff/wpq_bank.toml --only parasitics``)
  served the lead check on the layout before the mend (section 2).
- ``r850b`` at commit ``b9f2a98`` and, from 01:53 UTC, ``e7b58c9``: the
  mended bank, its sign-off, the ECO bank, the front end's sign-off and the
  top, all by their make targets with ``NUM_CORES=4`` (the top's stages
  with 8) and ``SIGNOFF_FLAGS=--record``.

The front end's build was taken from ``r850`` into ``r850b``. At both
commits its inputs are the same in content except ``flow/cts.tcl``, whose
changes act only where a level has register-file clock pins, which the
front end has none of (its tree stage logs no ``register tree`` line and
no cut). Its stage files were copied and their dates set in stage order,
so that make in ``r850b`` took them as made. The top was then built in
``r850b`` against the mended bank's views. Because the kit's typical
Liberty files of ``r850b`` were written after the copy, make found the
front end's placement and tree views out of date and wrote them again
once the top had already been routed, and then built the top's tree stage
and both routes a second time (from 02:06 UTC); the views are written from
the same databases, so the top's second build reads the same inputs as its
first.

2 The lead on the layout before the mend
========================================

``make macro-lead`` (``scripts/macro_lead.tcl``) reads the routed bank's
sign-off netlist and FF extraction with the bank's constraints and the
tree built, and gives each of the 18 register-file clock pins its lead:
the mean rising-edge arrival at the bank's 4,282 flop clock pins less the
arrival at the pin, each arrival midway between its early and late
derated values. Every lead must be at least 42 ps (Interlaken-WPQ
specification, section 8). On the layout before the mend (``r850``, run
26's inputs) it fails, as it must:

.. code-block:: text

   LEAD FAIL lead wpq_bank: 7 short: 18 register-file clock pins lead the
     flops' mean of 154.0 ps by 38.1 to 59.9 ps at FF, floor 42 ps,
     least u_mask.u_macro/wclk
     u_mask.u_macro/wclk               arrival 115.9 ps  lead 38.1 ps  short
     g_data[4].u_data.u_macro/rclk     arrival 115.6 ps  lead 38.5 ps  short
     u_mask.u_macro/rclk               arrival 115.3 ps  lead 38.7 ps  short
     g_data[5].u_data.u_macro/wclk     arrival 114.5 ps  lead 39.5 ps  short
     g_data[7].u_data.u_macro/wclk     arrival 113.5 ps  lead 40.5 ps  short
     g_data[5].u_data.u_macro/rclk     arrival 113.4 ps  lead 40.7 ps  short
     g_data[7].u_data.u_macro/rclk     arrival 113.0 ps  lead 41.1 ps  short

The ``rclk`` figures repeat those measured on run 26's bank (94.2 to
115.6 ps, flop mean 154.0 ps); the ``wclk`` pins of the east half fall
short as well, the worst at 38.1 ps. The full listing is
``runs/reports/macro_lead_before.txt``. The check also fails without the
FF extraction (``make own-bad-macro_lead_missing_spef``).

3 Cause and mend
================

Timed at FF on the placement, the macro path of the east half before the
mend ran as follows (``u_mask``'s read gate):

.. code-block:: text

    4.3 ps  port buffer input
   16.8 ps  port buffer output (it also drove the register tree's root)
   45.8 ps  east root input, about 117 um of wire from the port buffer
   67.2 ps  east root output
   75.4 ps  gate CLK, 35 um further east
  104.8 ps  gate GCLK (ICGx4, 29 ps)
  106.6 ps  macro rclk

against 36.4 ps at the west root's input. The east macros sat at the end
of the longest wires from a port buffer that also drove the register
tree. On the placement, shapes were timed by the tree stage's own measure
(25 s each): three or four roots, roots nearer the port, a larger root or
gate, and the roots hung on the clock port's net ahead of the port buffer
(51.5 to 68.0 ps at FF, but the port's driving cell then carried every
long wire). The mend keeps the two roots and the gates and makes two
changes in ``flow/cts.tcl``:

- The register tree hangs behind a buffer of its own (``clkreg_clk_core``,
  ``BUFx12f``) one row north of the port buffer. The port buffer then
  drives only the macro roots' wires, and the flops are clocked one stage
  later (flop mean at FF 147.1 to 153.3 ps on the placement).
- The cut of the macro row between the two roots is chosen by measure:
  each of the 17 cuts is built and timed on the placement, and of those
  that give every pin 48 ps at FF, the one with the least lead at SS is
  built. The cut after 12 of the 18 leaves (``g_data[0]`` to ``g_data[5]``
  on the west root) gave 50.1 ps at FF and at most 96.9 ps at SS; the cut
  after 10 gave 50.6 ps but 106.4 ps at SS.

The tree stage then reported 49.4 to 57.9 ps at FF and 88.7 to 97.5 ps at
SS, with no delay buffer (one more would take the lead below 48 ps).

4 The mended bank
=================

The first build of the mended bank (commit ``b9f2a98``) passed sign-off
with 27 checks, the macro lead at 44.2 to 59.9 ps, but with hold at
+0.2 ps at SS (``g_data[5]``'s ``rdata_out[50]`` into
``dr_data[434]_reg``) and +0.9 ps at FF (``wr_be[20]`` into its port
register), against +8.1 ps before: the macros' read data leaves earlier
against the flops by the added lead, and routing took the tree stage's
10 ps of hold margin. The bank's ECO stage now repairs hold on the routed
wires to 10 ps as well (``flow/eco_wpq_bank.tcl``, commit ``e7b58c9``); it
read -1.0 ps at SS and -1.5 ps at FF before the repair, added 130 cells,
and its reroute of every net ended with no violation.

``wpq_bank`` at ``e7b58c9`` (``make signoff-wpq_bank``, 02:06 to 02:25
UTC):

.. code-block:: text

   SIGNOFF PASS wpq_bank: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

``lock`` reads not applicable in the clone, which has no copy of the
specification's lock beside it; in the project's own checkout it runs.
Figures: setup +33.8 ps at SS (``drain_index[1]_reg`` to
``dr_addr[21]_reg``), hold +8.7 ps at FF and +10.2 ps at SS; drop 0.74%;
port-register skew 56.2 ps at SS against the bar of 58.8 ps; clock-pin
slew 25.9 ps at TT; workload power 53.2 mW, 43.5 mW of it in the register
files; utilization 60.6%.

``make signoff-macro-lead``:

.. code-block:: text

   LEAD PASS lead wpq_bank: 18 register-file clock pins lead the flops'
     mean of 163.1 ps by 43.8 to 59.9 ps at FF, floor 42 ps, least
     g_data[6].u_data.u_macro/wclk

Timed the same way at SS, the lead is 86.4 to 99.0 ps (flop mean
266.8 ps), against 70.6 to 87.5 ps on the placement before the mend.

5 The ECO bank
==============

The ECO bank is built from the mended bank's routed database by ``make
eco-layout`` (run 28's patch and stages), and keeps its tree. Its first
build (02:06 to 02:40 UTC) passed every check of sign-off but
``electrical``: 13 pins at SS over the 320 ps slew limit, the worst
351.6 ps, all on the net of the old flop ``in_first_reg`` (``SDFHx1``),
which the patch loads. The placement stage had taken that net's tap
buffer out, since its driver kept its setup margin; placement parasitics
read the net at 266.5 ps. Two mends followed:

- ``e7fd3ed``: a tap buffer also stays where a pin of its old net reads
  over 230 ps of slew on placement parasitics (the limit less 5%, at the
  ratio of 351.6 to 266.5 ps). That kept one more tap (43, against 42),
  that of ``in_first_reg``'s net, whose pins then read 321.6 ps routed: six
  pins over by 1.6 ps.
- ``26d4c30``: in the routed repair step, an old cell that drives a net
  whose connections the patch changed, with a pin over 288 ps (the limit
  less 10%), takes the next drive of its cell in place. Four flops went
  from ``SDFHx1`` to ``SDFHx2``, ``in_first_reg`` among them.

The runs of the placement and global-route steps for the last mend were
first skipped by make's ``-o`` (their code is unchanged by it), and
``make signoff-wpq_bank_eco``, run without ``-o``, built the whole ECO
again from its patch at ``26d4c30``; that build gave the same stage
figures.

The routed repair step then read setup +16.5 ps at SS after its repair
(from -63.8 ps), and one of the four larger flops,
``g_entry[0].u_entry.rst_n_reg``, moved by 0.054 um in legalization. The
frozen table's list of moved cells, written by ``make
eco-frozen-except-update``, took it with its database escapes
(``g_entry\[0\]``), which a TOML string refuses (``SIGNOFF ERROR``) and
sign-off does not use; ``flow/eco_frozen_except.py`` now writes the names
without them (commit ``a42ae21``).

``wpq_bank_eco`` at ``a42ae21`` (``make signoff-wpq_bank_eco``, 05:21 to
05:35 UTC, ``-j 6``):

.. code-block:: text

   SIGNOFF PASS wpq_bank_eco: 28 passed; not applicable: lock, antenna,
     rebuilt, levels, faults, record

Setup +16.5 ps at SS, hold +8.4 ps at FF; 545 cells added, 286 removed, 1
moved, 30 resized (goals: at most 800, 500 and 10); drop 0.74%; workload
power 53.3 mW; clock-pin slew 25.3 ps. ``make signoff-eco-macro-lead``:
18 pins lead the flops' mean of 163.8 ps by 44.8 to 60.5 ps at FF. The
ECO's own checks pass: ``eco-router-markers`` (no marker),
``eco-frozen-except``, ``eco-merge-timing`` (gated registers of the merge
+33.7 ps setup at SS and +12.7 ps hold at FF; frozen bank +120.9 ps and
+13.1 ps), ``eco-directed`` and ``eco-directed-frozen`` (the pick-cycle
run fails on the frozen RTL, as it must).


6 The front end and the top
===========================

``wpq_frontend`` (``make signoff-wpq_frontend``, 01:56 to 03:18 UTC):
SIGNOFF PASS, 26 checks (``lock`` not applicable in the clone); setup
+9.3 ps at SS, hold +1.1 ps at FF, drop 0.35%, workload power 34.9 mW,
every figure of run 28.

The top was built on the mended bank's views: its tree stage read the
bank's views after its tree, and its ECO stage the bank's final views. The
ECO stage read hold at -12.6 ps at FF before its repair and 12.0 ps after
it, with 727 cells added (run 29: 421), and setup +96.1 ps at SS; its
reroute of every net ended with no violation.

``wpq_top`` (``make signoff-wpq_top``, 03:45 to 04:30 UTC, ``-j 10``):

.. code-block:: text

   SIGNOFF OPEN wpq_top (not signed off): 27 passed; open: mutants; not
     applicable: lock, frozen, antenna, rebuilt, faults, record

Against the partitions' views, setup is +96.7 ps at SS and hold +11.5 ps
at FF; the drop is 1.38% VDD and 1.47% VSS; the port-register skew of
``clk_core`` is 21.9 ps at SS; the clock-pin slew 46.1 ps at TT; workload
power 267.3 mW. ``levels`` reads both partitions' reports as PASS.
``mutants`` draws 25 of 30, the same five survivors as in runs 28 and 29.

7 The project's checks
======================

Each ran by its ``make signoff-CHECK`` step in ``r850b``, with make told
to take the sign-off runs as they stood (``-o`` on their status files):

======================== ============= ==================================================
Step                     Status        Result
======================== ============= ==================================================
``macro-lead``           passes        43.8 to 59.9 ps at FF, least ``g_data[6]``'s
                                       ``wclk``
``flat-timing``          passes        ``func``: setup +23.0 ps at SS, hold +1.1 ps at
                                       FF inside the front end and +10.3 ps at SS on
                                       ``u_bank3``'s read data into ``dr_data[371]_reg``;
                                       ``shift``: setup +690.1 ps, the same hold;
                                       insertion 351.7 to 538.5 ps against 595;
                                       port-register skew 40.5 ps at SS, 19.4 ps at FF
``top-ir``               passes        1.39% VDD, 1.32% VSS
``scan-shift``           passes        12 chains through ``wpq_top``
``reset-xsim``           passes        every ``host_wr_ready`` high 55.7 ns after the
                                       release
``layout-figures``       passes        SLVT 4.03% (bank 4.69%, front end 2.21%, top
                                       5.81%); utilization 60.59% and 62.44%; widest
                                       channel 8.64 um
``router-markers``       passes        no marker on any route
``power-sources``        passes        both tops' configurations match the flow's bumps
``mutant-proofs``        passes        the five survivors proved equivalent, mutant 95
                                       fails as it must (the RTL is run 29's)
======================== ============= ==================================================

Both further DRC draws (``--seed 2`` and ``--seed 3``) pass on the bank
and on the front end (``make build/signoff_status/drc_seedN_LEVEL``,
04:07 to 04:45 UTC), and on the ECO bank (05:37 to 05:42 UTC). The top's draws were not run. ``make handoff-frozen`` wrote
the frozen design's hand-off views (27 files, 967 MB); the ECO's set was
not written, since ``wpq_top_eco`` has no sign-off run on this ECO bank.


8 Not run, and open
===================

- ``wpq_top_eco``: ``make eco-top`` built the top with run 31's ECO bank,
  but no sign-off run followed on that bank, since the ECO bank passed
  only at 05:35 UTC and the top's run takes over an hour. A run started
  at 04:18 on the first ECO bank was stopped when that bank failed. The
  ECO's checks that read that run (``eco-flat-timing``, ``eco-top-ir``,
  ``eco-scan-shift``, ``eco-reset-xsim``, ``eco-layout-figures``,
  ``eco-mutant-proofs``) and the ECO's hand-off views were therefore not
  run; ``runs/signoff.csv`` keeps run 29's rows for it.
- The top's two further DRC draws were not run.
- ``make signoff`` did not run once as a whole; each of its steps ran by
  its own target as listed above.
- Margins that the mend took down, all inside their bars: the lead's
  least is 1.8 ps over 42 ps, and the placement estimate read it 5.6 ps
  high; the bank's port-register skew is 56.2 ps against 58.8 ps (run 27:
  44.5 ps); the bank's setup is +33.8 ps (run 27: +56.3 ps).
- The 1.0 GHz grade was not built again. Its bank's tree is the stage
  before the mend, and its lead was not measured.
