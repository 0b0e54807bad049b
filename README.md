# Interlaken-WPQ

Interlaken-WPQ is the persistent write-pending queue of a CXL Type 3 memory
expander controller, in ASAP7 at 850 MHz. It accepts full and partial 64-byte
line writes from four host ports, holds them in four banks inside the
persistence domain, merges same-port rewrites, and drains every line to two
DDR5 media ports in dependency order. A global persistent flush, from the
power-fail sideband or from APB, empties it on demand. The design is built as
two hardened partition types, `wpq_bank` (four instances, nine
`fakeregfile_64x64` macros each) and `wpq_frontend`, under the top `wpq_top`.
After sign-off one ECO changes the bank: a same-port rewrite that meets its
line's drain pick no longer merges into data already being read.
Release 1.2 adds a 1.0 GHz speed grade of the same function, a drop-in
for the 850 MHz top; it is not signed off (section "Release 1.2").
Main now carries two repairs of the RTL, which both the 850 MHz design with
its ECO and the grade ship: `QUEUE_EMPTY` waits out the hold-off window,
and every register file's clock pins are gated. Run 31 mended the bank's
clock tree around those gates, so that every register file's clock leads
the bank's flops by at least 42 ps at FF again, and built the 850 MHz
design with its ECO again on a new machine, from commits `e7b58c9` (the
frozen levels) and `a42ae21` (the ECO bank, laid out by the stages of
`26d4c30`): both banks and the front end are signed off, the top stands open on the sign-off command's `mutants` row alone, as in release 1.1, flat timing passes, and the top with the ECO bank is built but has no sign-off run on the new ECO bank. The grade was not
built again: its figures are of builds before the mend (runs 26 to 30),
and its top's full sign-off run ended unread with its session (run 30,
section "Repairs after release 1.2"). No release carries the repairs yet.

![wpq_top after routing](doc/layout_top_routed.png)

`wpq_top` of run 31, written by `make pictures-final` (`flow/layout_image.tcl`); the bank's and the front end's are `doc/layout_bank_routed.png` and `doc/layout_frontend_routed.png`.

## Releases

A release is named by the first words of its commit's message; the
repository carries no tag. Each release's figures come from the run that
its message names, recorded in `runs/`.

| Release | Its commit's message begins | Commit | Figures from | Date |
|---|---|---|---|---|
| 1.0 | "Release 1.0 (run 19)" | `aff10c7` | run 19, `runs/19_single_make_signoff.rst` | 2026-12-25 |
| 1.1 | "Release 1.1 (run 22)" | the last commit whose message begins so | run 22, `runs/22_release_1_1.rst` | 2026-12-26 |
| 1.2 | "Release 1.2 (run 25)" | the last commit whose message begins so; built at `f64cc09` | run 25, `runs/25_release_1_2.rst` | 2026-12-27 |

Commits whose message begins "Release 1.1 (run 20)" or "Release 1.1 (run
21)" carried earlier states of release 1.1: run 20 at commit `722065d`,
whose top failed its drop check, and run 21 at commit `ae634f1`, whose
make needed two steps repeated by hand and whose front end's databases
did not repeat from the ECO stage on.

## Repairs after release 1.2

Two faults of the released RTL are repaired on main, in the frozen RTL, so
that the 850 MHz design, its ECO (whose patch applies on top) and the
1.0 GHz grade all carry them:

- `QUEUE_EMPTY` read 1 while a line was resident. The front end's
  `fe_empty` followed its registered empty flags in every cycle, and those
  flags miss a line passing into a bank for a cycle. It now needs the
  five-cycle window that the hold-off causes use (`wpq_fe_hold`), and it
  resets full. `make status-stream` reads `STATUS` back to back while one
  port streams a line every 7 cycles, and fails on a `QUEUE_EMPTY` of 1
  with a line resident for the 60 ns before the read (15 of 97 reads on
  the RTL before the repair, `make status-stream-old`).
- The 36 register files ran on the free core clock, and their Liberty
  charges each clock edge whatever the enables (4.57 mW a macro at
  850 MHz). Each register file now gates each clock pin by its own port's
  enable (`wpq_regfile`, `wpq_clock_gate`, the kit's `ICGx1` cell with
  `scan_en` on its test enable), and the tree stage makes the 18 gates of a
  bank the leaves of its macro subtree, as `ICGx4`, under a root buffer for
  each half of the macro row (Interlaken-WPQ specification, section 8).
  `make regfile-clock` fails on any edge at a register file's clock pin
  while the queue is idle (300 a pin on the RTL before the repair, `make
  regfile-clock-old`).

The bank's ECO stage no longer moves the macro subtree's root, which the
tree stage now places itself. That edit stays in
`eco/released/bank_root_move.tcl`, which no build reads; it runs at commit
`f64cc09` (release 1.2) in `flow/eco_wpq_bank.tcl` and
`flow/eco_wpq_bank_1ghz.tcl`.

Run 26 (`runs/26_release_1_3.rst`) built the 850 MHz design with its ECO
and the 1.0 GHz grade from the repaired RTL and ended unfinished with the
session. Run 27 (`runs/27_release_1_3.rst`) built the 850 MHz design again
by `make signoff` from an empty folder in a clean clone at commit
`370f415`, whose frozen levels' inputs are run 26's, and mended the bank
ECO's placement stage. Run 28 (`runs/28_release_1_3.rst`) took that build
on in the same clone: the bank ECO again from its patch at commit
`0039532`, whose placement stage keeps only the tap buffers that timing
needs, then every sign-off run and the project's checks. The frozen bank
and the front end are run 27's. Run 29 (`runs/29_release_1_3.rst`) ran
the top's ECO stage again in the same clone, with the hold repair of
commit `b352794` (below), and both tops' sign-off and the project's
checks after it. The grade was taken on in its own clone; run 30
(`runs/30_release_1_3.rst`) gave it a stage after its ECO stages that
swaps the LVT logic cells of paths below 15 ps of setup slack to their
SLVT twins on the routed wires (`flow/vt_swap.tcl`), signed off its front
end and built its top. Run 31 (`runs/31_release_1_3.rst`) built the
850 MHz design with its ECO again on a new machine, with the bank's tree
stage mended (section "The macro lead" below), and ran the sign-off of
every level that the rows give. Results, by the run that measured each:

| Configuration | Result | Before the repairs |
|---|---|---|
| `wpq_bank` | SIGNOFF PASS, 27 checks (`lock` not applicable in the build's clone); setup +33.8 ps at SS, hold +8.7 ps at FF; drop 0.74%; port-register skew 56.2 ps against 58.8 ps; workload power 53.2 mW, 43.5 mW of it in the register files; macro lead 43.8 to 59.9 ps at FF (`make macro-lead`); both further DRC draws pass (run 31) | PASS; +42.9 ps / +4.2 ps; 0.81%; 66.0 mW (run 22) |
| `wpq_bank_eco` | SIGNOFF PASS, 28 checks (`lock` not applicable in the clone), `[frozen]` 7 of 7 items and the ECO's goals among them (545 cells added, 286 removed, 1 moved, 30 resized); +16.5 ps / +8.4 ps; drop 0.74%; 53.3 mW; macro lead 44.8 to 60.5 ps at FF (`make eco-macro-lead`); both further DRC draws pass (run 31) | PASS; +10.9 ps / +4.3 ps; 540 cells added (run 22) |
| `wpq_frontend` | SIGNOFF PASS, 26 checks (`lock` not applicable in the clone); +9.3 ps / +1.1 ps; drop 0.35%; 34.9 mW, every figure as in run 28; both further DRC draws pass (run 31) | PASS; +17.0 ps / +2.0 ps (run 22) |
| `wpq_top` | SIGNOFF OPEN, 27 checks pass (`lock` not applicable in the clone), `ir`, `levels`, `power`, `drc` and `lvs` among them; open only on the tool row `mutants` (25 of 30 caught, the same five survivors); against the partitions' views +96.7 ps / +11.5 ps; drop 1.38% VDD, 1.47% VSS; port-register skew 21.9 ps; 267.3 mW; the two further DRC draws were not run (run 31) | OPEN on `mutants` alone; +87.5 ps / +6.1 ps; 1.71% / 1.83%; 318.5 mW (run 22) |
| `wpq_top_eco` | built with run 31's ECO bank (`make eco-top`), not yet signed off on it. On the bank before the mend: SIGNOFF OPEN, 29 checks pass, `[frozen]` (26 of 26 items), `ir`, `levels` and `drc` among them; open only on the same tool row; +89.5 ps / +7.9 ps; drop 1.38% VDD, 1.48% VSS; 267.5 mW (run 29) | OPEN on `mutants` alone (run 22) |
| flat timing | frozen design: passes in both modes: setup +23.0 ps at SS, hold +1.1 ps at FF inside the front end and +10.3 ps at SS on the bank's read data into a drain register; insertion 351.7 to 538.5 ps against 595 (run 31). With the ECO bank: not run on run 31's ECO bank, whose top has no sign-off run; on the bank before the mend, setup +17.2 ps, the same hold (run 29) | +20.6 ps / +2.0 ps (run 22) |
| `wpq_bank_1ghz` | SIGNOFF PASS, 28 checks; +5.4 ps / +7.8 ps; drop 0.78%; skew 46.1 ps; 62.2 mW, 50.8 mW in the register files; both further DRC draws pass (run 26; run 28's run repeated every figure) | PASS; +10.6 ps / +7.7 ps; 0.94%; 77.1 mW (run 25) |
| `wpq_frontend_1ghz` | SIGNOFF PASS, 27 checks; +27.1 ps / +3.8 ps; drop 0.37%; skew 16.3 ps; 42.1 mW; both further DRC draws pass (run 30). The ECO stage repairs to setup +30.1 ps and then routes every net again, which left -9.2 ps at SS on 10 endpoints (run 29); the swap stage after it took 86 cells on 34 paths to SLVT, with no wire moved | FAIL on one hold hop and slew (run 25) |
| `wpq_top_1ghz` | built (run 30): ECO stage 614 cells added, reroute clean; the swap stage found nothing of the top's own to swap. A partial sign-off run passes `slack`, `electrical`, `clocks`, `lvs`, `routing`, `grid`, `placement`, `corners` and `parasitics`: +13.8 ps / +11.1 ps against the partitions' views, port-register skew 45.2 ps; its `power` and `ir` could not run beside the front end's run. The full run had not ended when the session closed | FAIL on its drop and `levels` (run 25) |

Run 28's flat timing missed hold at FF by 0.1 ps on one path from the
front end's output `ms_mask[50]` into the top's media station, where the
top's sign-off, against the partitions' views, read +8.2 ps. Each
partition view is written with the partition's own derate in force, and
the timing-model writer keeps each output's late arrival, so every
clock-to-output arc is 1.05 times the netlist's delay; with the top's
early derate on it, hold against the views reads about 5% of a
partition's clock-to-output better than flat timing (191.8 ps against
183.0 ps on that output). The top's ECO stage (`flow/eco_wpq_top.tcl`)
now reads the partitions' arcs with an early derate of 0.95 / 1.05 when
it repairs hold; on run 29's top it read -4.2 ps at FF before the repair
and added 421 cells (run 28: 217), and flat timing passes in both modes
with hold +1.1 ps at FF, inside the front end. Sign-off at the top still
reads the views as written (hold +7.9 ps); the hand-off note, section 3,
says how an integrator reads them.

### The macro lead

The register files' clock gates added a stage to the bank's macro
subtree, and on the routed bank of runs 26 to 29 seven of the 18
register-file clock pins of the east half led the bank's flop mean by
38.1 to 41.1 ps at FF, under the specification's 42 ps (section 8).
`make macro-lead`, a step of `make signoff`, now reads that lead for every
register-file clock pin on the routed bank's sign-off netlist and FF
extraction, and fails below 42 ps; on the layout before the mend it fails
on those seven pins (`runs/reports/macro_lead_before.txt`). The tree stage
(`flow/cts.tcl`) now hangs the register tree behind a buffer of its own
beside the clock port's buffer, which then drives only the two macro
roots' wires, and times every cut of the macro row between the roots on
the placement, building the one with the least lead at SS of those that
keep 48 ps at FF. On run 31's bank the lead is 43.8 to 59.9 ps at FF
(ECO bank: 44.8 to 60.5 ps), and 86.4 to 99.0 ps at SS. The read data out of
the register files lose that lead in hold, so the bank's ECO stage now
repairs hold on the routed wires to 10 ps (`flow/eco_wpq_bank.tcl`).

## Targets

The targets are listed below, with the frozen design, the ECO and the
1.0 GHz grade side by side. The frozen design and the ECO are the build
of the repaired RTL with the mended bank tree: every figure of theirs is
from run 31 unless the row names another run. A row that names run 28 or
29 gives the build before the mend, for what run 31 did not run again;
that build's databases were lost with its machine. The grade's figures
are from run 25, the build before the repairs, except its bank's (runs 26
and 28), its front end's sign-off and the checks of run 30 that the rows
name; each of these builds came before the mend, so the grade's bank has
the tree stage before it, and its lead was not measured. Runs are listed in `runs/index.rst`. The grade's
required figures are the 850 MHz ones except where its column names its
own. Figures that rest on the macro's typical-only Liberty are estimates.

| Target | Required | Frozen design | ECO | 1.0 GHz grade (run 25 where no run is named) |
|---|---|---|---|---|
| Host and media throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | 108.84 GB/s | 128.0 GB/s (at least 128.0 at 1.0 GHz) |
| Idle latency, first beat to media handshake | at most 15 cycles | 13 cycles | 13 cycles | 13 cycles |
| Sign-off, bank | SIGNOFF PASS | PASS, 27 checks | PASS, 28 checks | PASS, 28 checks (repaired RTL, runs 26 and 28) |
| Sign-off, front end | SIGNOFF PASS | PASS, 26 checks | the frozen front end | PASS, 27 checks (run 30) |
| Sign-off, top | SIGNOFF PASS | OPEN: 27 checks pass, `ir` and `levels` among them; `mutants` open on its tool row | not yet run on run 31's ECO bank; before the mend OPEN: 29 checks pass, `[frozen]` and `ir` among them; `mutants` open on its tool row (run 29) | not yet judged on the repaired RTL: a partial run passes `slack`, `electrical`, `clocks` and `lvs` (run 30); the full run ended unread with its session; `mutants` stays on its tool row |
| Setup SS / hold FF, bank, sign-off | at least 0 | +33.8 ps / +8.7 ps | +16.5 ps / +8.4 ps | +5.4 ps / +7.8 ps (runs 26 and 28) |
| Setup SS / hold FF, front end, sign-off | at least 0 | +9.3 ps / +1.1 ps | the frozen front end | +27.1 ps / +3.8 ps (run 30) |
| Setup SS / hold FF, top, sign-off (partition views) | at least 0 | +96.7 ps / +11.5 ps | +89.5 ps / +7.9 ps (run 29) | +13.8 ps / +11.1 ps (partial run, run 30) |
| Setup SS / hold FF, flat, `func` | at least 0 | +23.0 ps / +1.1 ps (inside the front end) | +17.2 ps / +1.1 ps (run 29) | +4.2 ps / -3.2 ps (the front end's hop) |
| Setup SS / hold FF, flat, `shift` | at least 0 | +690.1 ps / +1.1 ps | +690.0 ps / +1.1 ps (run 29) | +684.3 ps / -3.2 ps (the same hop) |
| Clock insertion, flat, SS late | at most 595 ps | 351.7 to 538.5 ps | 343.0 to 532.7 ps (run 29) | 325.2 to 528.4 ps |
| Skew at port registers, flat, SS / FF | ASAP7 bar of sign-off | 40.5 ps / 19.4 ps (sign-off: bank 56.2 ps, top 21.9 ps, bar 58.8 ps) | 43.4 ps / 26.6 ps (run 29) | 45.7 ps / 25.4 ps (sign-off: bank 42.9 ps, top 45.2 ps, bar 50 ps) |
| Router markers | 0 | 0 on all six routes | 0 on both routes of the bank ECO | 0 on all six routes (run 30) |
| Sign-off DRC, level runs and two more draws | pass | level runs pass; both further draws pass on the bank and the front end; the top's were not run | the ECO bank's run and both further draws pass | bank and front end pass, their runs and both further draws (runs 26 and 30); the top's are not yet run on the repaired RTL |
| Static drop, bank / front end | at most 1.0% | 0.74% / 0.35% | 0.74% / the frozen front end | 0.94% / 0.37% |
| Static drop, top | at most 2.0% | sign-off 1.38% VDD, 1.47% VSS; `make top-ir`, each partition's load where it is drawn, 1.39% VDD, 1.32% VSS | sign-off 1.38% VDD, 1.48% VSS; `make top-ir` 1.39% VDD, 1.32% VSS (run 29) | run 25, before the repairs: sign-off 2.00% VDD, 2.13% VSS (failed); `make top-ir` 2.07% VDD, 1.98% VSS. Not yet measured on the repaired RTL, whose banks draw 62.2 mW against 77.1 mW |
| Gated registers of the merge, setup SS / hold FF | at least 0 (ECO target) | +120.9 ps / +13.1 ps | +33.7 ps / +12.7 ps | .. |
| Cells added / removed / moved | at most 800 / 500 / 10 (ECO targets) | .. | 545 / 286 / 1, and 30 resized in place (4 of them to the next drive for slew) | .. |
| `[frozen]` tables | pass | .. | bank 7 of 7 items; top 26 of 26 (run 29, not run on run 31's ECO bank) | .. |
| Power of the workload run, bank / top at TT | .. | 53.2 mW / 267.3 mW | 53.3 mW / 267.5 mW (run 29) | 77.1 mW / 372.8 mW (before the repairs; bank 62.2 mW on the repaired RTL, run 26) |
| Clock-pin slew at TT | at most 60 ps | bank 25.9 ps, top 46.1 ps | bank 25.3 ps | .. |
| Macro lead over bank flops at FF | at least 42 ps | 43.8 to 59.9 ps (`make macro-lead`; 86.4 to 99.0 ps at SS) | 44.8 to 60.5 ps (`make eco-macro-lead`) | not measured (builds before the mend) |
| Bank cells (estimate) | 22,000 | 14,301 synthesized | 14,256 synthesized | 14,256 synthesized |
| Front-end cells (estimate) | 22,000 | 51,698 synthesized | .. | .. |
| Top's own cells (estimate) | 10,000 | 26,397 synthesized | .. | .. |
| SLVT share of cells | at most 32% | 4.03% (bank 4.69%, front end 2.21%, top 5.81%) | 4.12% (run 28) | 4.03% (run 30; bank 4.91%, front end 2.23%, top 5.88%) |
| Outline, bank / front end | goal of the locked limits | 9,468.6 um2 / 18,811.7 um2 | unchanged | unchanged |
| Utilization, bank / front end | 54% / 52% at the floorplan | 60.6% / 62.4% routed | bank 60.9% routed | 60.9% / 67.0% routed (run 30) |
| Channels between partitions | at most 12 um | 8.64 um | 8.64 um | 8.64 um |
| Scan shift through every chain | every chain returns its pattern | 12 chains | 12 chains | 12 chains (run 30) |
| Testbench, mutants | 26 of 30, 14 of 20 in control | bank 29 of 30, 17 of 20; front end 27 of 30, 20 of 20; top 25 of 30 (the five survivors proved equivalent by `make mutant-proofs`), 20 of 20 | bank 29 of 30, 17 of 20; top 25 of 30, the same five survivors proved on the ECO's RTL, 20 of 20 | top 25 of 30, the same five survivors, proved by `make mutant-proofs` on the ECO's RTL |
| Coverage of lines and branches | 90% | bank 100% lines, 97.8% branches; front end 100%, 100%; top 100%, 99.0% | bank 100%, 97.8% | 100% lines, 100% branches (bank, front end, top) |

`ENTRIES_PER_SOURCE` stays at 16, the largest accepted value, because the bank
is under its 22,000-cell estimate at 16. The front end and the top are over
their estimates: their storage is set by the credit pools that the sustained
throughput needs (Interlaken-WPQ specification, section 4), and the counts are
reported as measured.

## Open

Every miss of the sign-off command stands in `signoff/pending` with its
figure.

- The mended bank is laid out and signed off, with its ECO, but the
  layout change is not finished at the top: the top with the ECO bank (`wpq_top_eco`, built by `make eco-top` on run 31's ECO bank) has no sign-off run on it, so neither has the ECO's flat timing, `make top-ir`, scan shift, reset run, layout figures nor its hand-off views; and the top's two further DRC draws were not run (run 31). The last finished
  layout of the whole design, the top with the ECO bank included, is that
  of runs 28 and 29 (frozen levels built at commit `370f415`, the ECO bank
  at `0039532`, the top's ECO stage at `b352794`), whose figures the rows
  naming those runs give; its bank's lead was 38.1 to 59.9 ps at FF,
  short of 42 ps on seven pins. Its databases were lost with its machine.
- `wpq_top:mutants:all` and `wpq_top_eco:mutants:all` (tool): 25 of 30
  caught; the five survivors change no output at any port, and
  `make mutant-proofs` proves each of them equivalent on the frozen and on
  the ECO's RTL and stands in. Run again with the installed command on
  run 31's top, the draw and its note are unchanged.
- The bank's database files differ in bytes between two builds from its
  global route on: after the route's incremental pass, four instances take
  each other's pin-access pattern index, and the hold repair before it
  writes other bytes as well. Its GDS, DEF, netlist, abstract, views and
  SPEF (except its date) repeat, and the top reads only those (run 22's
  record, section 3.4).
- The 1.0 GHz grade's top on the repaired RTL has no finished sign-off
  run: its full run ended unread with its session (run 30), and its two
  further DRC draws, flat timing, `make top-ir` and the mutant proofs were
  not run; a partial run passes its timing (run 30). The grade was built
  before the bank's tree stage was mended; built again, its bank would
  take the mended tree, whose lead at 1.0 GHz has not been measured. Its drop,
  which failed on VSS in release 1.2 (2.13% against 2.0%, run 25), is
  therefore not yet measured on the repaired RTL, and run 25's pending
  rows of the top were removed from `signoff/pending` ahead of that run.
  Its bank and front end are signed off.
- The partitions' timing views carry the late derate in every
  clock-to-output arc, so sign-off at the top, which reads them, reads
  hold about 5% of a partition's clock-to-output better than flat timing
  does. The top's ECO stage takes that out for its hold repair, and flat
  timing judges the paths across the partitions' edges (hand-off note,
  section 3).

## Release 1.1

Release 1.1's figures come from run 22 (`runs/22_release_1_1.rst`): one
`make signoff` from an empty folder in a clean clone at commit `08744ae`,
which built the frozen design and the ECO and ran every sign-off
configuration, every DRC draw and every project check, with no step
started, stopped or repeated by hand. The commits after it up to release
1.2 change documents and checks only; release 1.2 adds the 1.0 GHz
grade's flow, which leaves this build unchanged (section "Release 1.2"). The block is not signed off: both tops stand on one row of the
sign-off command itself (`mutants`).

- `wpq_bank`: SIGNOFF PASS with 28 checks in both modes (`func`, `shift`),
  +42.9 ps setup at SS, +4.2 ps hold at FF.
- `wpq_bank_eco`, the bank after the ECO: SIGNOFF PASS with 29 checks, the
  `[frozen]` table (7 of 7 items) and the ECO's goals (540 cells added,
  311 removed, 1 moved, 26 resized) included; +10.9 ps / +4.3 ps.
- `wpq_frontend`: SIGNOFF PASS with 27 checks, +17.0 ps / +2.0 ps.
- `wpq_top`: SIGNOFF OPEN, 28 checks passed, `ir`, `drc`, `lvs`, `levels`
  and `power` among them; open only on the tool row `mutants` (25 of 30
  caught). Against the partitions' views, setup is +87.5 ps at SS and hold
  +6.1 ps at FF. Sign-off's drop is 1.71% VDD and 1.83% VSS against 2.0%.
- `wpq_top_eco`, the top with the ECO bank: SIGNOFF OPEN, 29 checks passed,
  `[frozen]` (26 of 26 items), `ir`, `drc`, `gatesim` and `goals` among them;
  open only on the same tool row; +87.5 ps / +6.1 ps, drop 1.71% VDD,
  1.83% VSS.
- The top's drop is closed. The banks' register files draw 56 of each
  bank's 66 mW, and their current ran along the bank's 0.288 um M6 straps
  for up to 10 um to the top's M7 pairs. The bank's M6 pairs over its
  macro row are now 0.544 um wide, the widest that the layer allows
  (Interlaken-WPQ specification, section 10). `make top-ir`, which draws
  each partition's power where its own cells and register files draw it,
  passes at 1.76% VDD and 1.69% VSS on both designs (run 20: 2.35% and
  2.16%), and sign-off's own drop check passes too, so its pending rows
  are removed (run 21's record, `runs/21_release_1_1.rst`, section 2).
- The front end and the top repeat byte for byte. The ECO stage took up
  wires in the order of the nets' Tcl handles, which spell addresses, so
  the front end's wires took other IDs in each build; it now takes them
  in the order of their IDs. A second build of the front end and the top
  from an empty folder at the same commit gave identical databases at
  every stage, GDS, DEF, netlist, abstracts and views, and SPEF that
  differs only in its date (record, section 3).
  The bank's databases still differ in bytes from its global route on,
  while its GDS, DEF, netlist, abstract and views repeat.
- The project's checks pass on both designs: flat timing in both modes at
  SS and FF (frozen setup +20.6 ps, hold +2.0 ps; ECO +10.9 ps / +2.0 ps;
  insertion 324.5 to 532.9 ps against 595), scan shift through all 12
  chains, `make top-ir`, the layout figures and the rest as listed in the
  record (section 4).
- `signoff run --release` on this build, once on each configuration: the
  bank SIGNOFF PASS (29 checks), the ECO bank SIGNOFF PASS (30) and the
  front end SIGNOFF PASS (28); `wpq_top` SIGNOFF FAIL with 29 checks passed
  and `wpq_top_eco` SIGNOFF FAIL with 30 passed, each failing on `mutants`
  alone, since a release admits no pending row (record, section 5).

## Release 1.2: speed grade 1.0 GHz

The 1.0 GHz grade is the shipping function, the frozen RTL with the ECO's
patch, implemented again at a 1.0 ns core clock as a drop-in for the
850 MHz top: the same outlines, pins, instance names, clocks, modes and
port budgets in ns (Interlaken-WPQ specification, section 14). Its levels
are the sign-off configurations `wpq_bank_1ghz`, `wpq_frontend_1ghz` and
`wpq_top_1ghz`, built by the 850 MHz stages in their own folder
(`build/grade_1ghz`, `flow/grade.mk`) with the grade's constraints, which
`flow/grade_sdc.py` writes from the 850 MHz ones: the core period, the
partitions' port budgets (60% of the period outside a partition, 600 ps)
and the reset and crossing limits at 1.0 ns.

Release 1.2's figures come from run 25 (`runs/25_release_1_2.rst`): one
build of the grade from an empty folder in a clean clone at commit
`f64cc09`, by `make -j4 signoff-1ghz NUM_CORES=4 SIGNOFF_FLAGS=--record`.
The make was not left alone: the kernel's out-of-memory killer stopped the
front end's detailed route once, with other runs beside it, and make took
the build on in the same folder from there; the partitions' sign-off runs
were started by their own make targets while the top was built (record,
section 1). Later commits change the project's checks and documents only,
not a build stage. **The grade is not signed off.**

- `wpq_bank_1ghz`: SIGNOFF PASS with 28 checks in both modes, +10.6 ps
  setup at SS and +7.7 ps hold at FF, port-register skew 42.9 ps against
  50 ps, drop 0.94% against 1.0%, 77.1 mW (850 MHz: 66.0 mW). Its clock
  trunk has wide wires (reviewed, `doc/design_review.rst` G-1 to G-3), and
  its ECO stage repairs setup to 10 ps and hold to 10 ps.
- `wpq_frontend_1ghz`: SIGNOFF FAIL on two checks, both now in
  `signoff/pending` with their figures and causes; the other checks pass.
  Setup is met (+4.2 ps at SS, into a clock gate behind `hash_sel_reg`).
  Hold misses by 3.2 ps at FF on one shift hop
  (`g_port[1].u_input.incoming[285]_reg/QN` to `incoming[250]_reg/SI`),
  and slew is over 320 ps on 47 pins at SS (worst 585 ps), on scan flops'
  output nets that the fifth attempt's hop buffers joined after the ECO
  stage's slew repair. This is the best of five attempts (runs 24 and 25);
  both misses are the implementation's, and the record gives the fix for
  the next build (section 3).
- `wpq_top_1ghz`: SIGNOFF FAIL, 26 checks passed, `drc`, `lvs`, `slack` and `power` among them; failed: `ir` (VSS 2.13% against 2.0%) and `levels` (the front end's own run fails); `mutants` open on its tool row. Against the partitions' final views, setup is
  +14.0 ps at SS and hold +7.0 ps at FF, port-register skew 45.2 ps. The
  drop on VSS is 2.13% against 2.0% (VDD 2.00%), at `u_bank1`'s node at
  x = 144 um, where sign-off puts a bank's whole power; at 850 MHz the
  same node read 1.83%, and the banks' power rose from 66.0 to 77.1 mW.
  The analysis names that column of the top's grid; the grid change it
  needs, more M7 strap and via area there, for the grade alone, was not
  built, and the miss stands in `signoff/pending`. `mutants` leaves the
  same five survivors as the ECO top (10, 14, 15, 20, 29), which `make
  mutant-proofs` proves equivalent on the ECO's RTL. The top's first
  sign-off run read no front-end report, since that run had not ended; the
  figures are from its second run (record, section 4).
- The project's checks on the grade: scan shift through all 12 chains, the
  four-state reset simulation, the layout figures (SLVT 4.12% against 32%,
  widest channel 8.64 um), router markers (0 on every route), the drop-in
  check (the top's outline and 2,720 pins and both partitions' outlines
  and pins equal to the 850 MHz ones), the power sources and the DRC draws
  pass. Flat timing passes at SS in both modes (setup +4.2 ps, insertion
  325.2 to 528.4 ps against 595, port-register skew 45.7 ps) and fails
  hold at FF on the front end's one hop (-3.2 ps). `make top-ir`, which draws each partition's load where its own cells
  draw it, fails on VDD (2.07%, at the south edge under `u_bank3`) and
  passes on VSS (1.98%). The mutant proofs failed in the make, on a copy
  of the grade folder's relative link to the sources; with the copy fixed
  (commit `a360625`) they pass on this build (record, section 5).


The 850 MHz release is unchanged: since release 1.1, `flow/eco.tcl`
legalizes cells that its repair resized and takes options that only the
grade sets, so the 850 MHz ECO stages and all after them were out of date.
One rebuild of them in run 22's folder gave GDS, DEF, netlists, databases and views byte-identical to run 22's, and SPEF that differs only in its date; at the release commit, make in
that folder rebuilds nothing (record, section 6).

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/wpq_top.toml --only
lock,design,bench,coverage,mutants`, the `QUEUE_EMPTY` stream run and the
register files' idle-clock bench on the RTL and on the RTL with each repair
reverted, the ECO's pick-cycle run on the ECO and frozen RTL and `signoff run signoff/wpq_top_eco.toml --only design,bench`,
`signoff run signoff/wpq_top_1ghz.toml --only lock,design,bench` on the
1.0 GHz grade (its design and bench at 1.0 ns), the bank's flow through global placement with the flow's own checks (unconstrained
endpoints, constraints that match nothing, macro legality, unconnected
supplies), `signoff run --early` on every level, and the floorplan check.
Other targets:

| Target | Result |
|---|---|
| `make synth` | `build/LEVEL/1_synth.v` for each level |
| `make scan` | `build/LEVEL/2_scan.odb`, flops swapped to scan flops |
| `make place` | floorplan, power grid, global placement, chains and detailed placement of every level |
| `make views` | LEF and Liberty (SS, TT, FF) of each placed partition for the top |
| `make views-tree`, `make views-final` | the partitions' views after their trees, and from the routed database with its SPEF |
| `make gds-LEVEL` | clock tree, routing, ECO stage, fill, extraction and GDS of one level |
| `make eco-layout` | the bank ECO on the frozen bank's routed database: patch, placement, routing, repair, fill, GDS and views in `build/wpq_bank_eco` |
| `make eco-top` | the top with the ECO bank in `build/wpq_top_eco`: the top's database reused, its GDS merged with the ECO bank |
| `make signoff` | every level and the ECO to GDS, `signoff run` on each of the five configurations (a top's after its partitions', the top with the ECO bank after the frozen top, at most one top run and one top DRC draw side by side for memory), two more draws of sign-off's DRC windows on each level and the ECO bank (`--seed 2`, `--seed 3`), and the project's checks on the frozen design and on the ECO; fails if any step fails |
| `make signoff-CONFIG` | one configuration's sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff-release-CONFIG` | one configuration's `signoff run --release`, in `build/signoff_release/CONFIG` |
| `make scan-shift`, `make reset-xsim`, `make flat-timing`, `make layout-figures`, `make top-ir`, `make router-markers`, `make macro-lead` | the project's own checks; `make macro-lead` reads each register file's clock lead over the bank's flop mean at FF on the routed bank's sign-off netlist and extraction and fails below 42 ps (`make eco-macro-lead` on the ECO bank); `make check-own-bad` runs them on their bad inputs |
| `make eco-merge-timing`, `make eco-frozen-except`, `make eco-router-markers` | the ECO's own checks: slack of the registers that the merge refusal gates, the frozen table's list of removed and moved cells, and the ECO routes' markers |
| `make mutant-proofs` | equivalence proofs (SBY, PDR) of the five mutants that the top's draw leaves, and one proof that must fail on a caught mutant |
| `make status-stream`, `make regfile-clock` | the `QUEUE_EMPTY` stream run of the top's bench, and the bench of one bank that counts edges at the register files' clock pins; `make status-stream-old` and `make regfile-clock-old` run each on the RTL with its repair reverted (`tests/cases`), where it must fail |
| `make pictures`, `make pictures-final` | `build/LEVEL/layout.png` after placement, `build/LEVEL/layout_final.png` of the final layout |
| `make handoff` | the hand-off views of the frozen design and of the ECO in `build/handoff/frozen` and `build/handoff/eco` (flat GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF by corner, SDC by mode) |
| `make eco-sources`, `make eco-bench`, `make eco-directed-frozen` | the ECO's patched RTL and bench, its design and bench checks, and the pick-cycle run failing on the frozen RTL |
| `make model` | the two Murphi models with rumur |
| `make grade-place` | the 1.0 GHz grade's three levels synthesized and placed in `build/grade_1ghz/build` (`flow/grade.mk`) |
| `make grade-paths` | the grade's worst setup paths and the worst path of each named family at `PATHS_STAGE` (default `5_place`), in `build/grade_1ghz/paths` |
| `make grade-build` | the grade's three levels to GDS, final views, scan chain lists and pictures |
| `make signoff-1ghz` | the grade from its folder's state to GDS, `signoff run` on `wpq_bank_1ghz`, `wpq_frontend_1ghz` and `wpq_top_1ghz`, two more DRC draws on each, and the project's checks on the grade; fails if any step fails |
| `make handoff-1ghz` | the grade's hand-off views in `build/handoff/1ghz` |

How long the long targets took on this machine (15 cores, 48 GB), at
`NUM_CORES=4` with make's `-j4`:

| Target | Run | Time |
|---|---|---|
| `make signoff`, the 850 MHz release from an empty folder | run 22 | 4 h 37 min |
| `make grade-place`, the grade's trial | run 23 | 12 min |
| `make signoff-1ghz`, the grade from an empty folder: build | run 25 | 3 h 17 min (07:20 to 10:37), the front end's detailed route run twice (record, section 1) |
| `make signoff-1ghz`: sign-off runs, DRC draws and checks | run 25 | 2 h 35 min (10:37 to 13:12), beside the rest; the front end's run alone 2 h 17 min, most of it in the timing check's audit of its ports |
| `make handoff-1ghz` | run 25 | under a minute (27 files, 996 MB) |
| `make signoff-wpq_frontend` (`NUM_CORES=3`) | run 28 | 6 h 0 min, beside the other runs; 4 h 11 min of it in the audits of `clocks`, `exceptions`, `constrained` and `sdc` |
| `signoff run` of `wpq_top` and of `wpq_top_eco` (`-j 10`) | run 29 | 1 h 16 min and 1 h 26 min, one after the other, beside the top's DRC draws |
| the top's ECO stage (`ROUTE_THREADS` 8) | run 29 | 1 h 19 min, 1 h 8 min of it in detailed routing, with a peak of 25.9 GB; no other top's route fits beside it |
| `signoff run --only drc --seed 2` on `wpq_top` (`-j 5`) | run 29 | 1 h 47 min, beside the tops' sign-off |
| `make signoff-wpq_frontend_1ghz` (`NUM_CORES=5`) | run 29 | 3 h 13 min, beside the tops' runs |
| `make signoff-wpq_frontend_1ghz` (`NUM_CORES=5`), again | run 30 | 2 h 34 min, beside the grade top's ECO stage |
| `make signoff-wpq_frontend` (`NUM_CORES=4`) | run 31 | 1 h 22 min, beside the top's build |
| `make signoff-wpq_top` (`-j 10`) | run 31 | 45 min, beside the ECO bank's build and the partitions' DRC draws |
| the grade's swap stage, front end / top | run 30 | 5 min / 2 min, in the stage's two sessions |
| the grade top's ECO stage, detailed route of every net included | run 30 | 56 min (3,357 s) |
| `make eco-layout`, the bank ECO from its patch | run 28 | 1 h 47 min |
| the grade's front end, global and detailed route with the shift-hop buffers | run 28 | 3 h 21 min (15:55 to 19:16), beside the other runs |

The project needs these installed tools: `signoff` (the sign-off command,
1.6d), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Python 3 with
pytest, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and `rumur` for `make model`. Only `signoff run` decides
sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, partitions, review, models, testbench, integration, hand-off note |
| `runs/` | run table and run records |
| `tests/` | model tests, directed cases and bad inputs of the project's checks |
| `eco/` | the bank ECO's RTL and bench patches, its make fragments, and in `released/` edits of earlier releases that no build reads |
