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

![wpq_top after routing](doc/layout_top_routed.png)

## Releases

A release is named by the first words of its commit's message; the
repository carries no tag. Each release's figures come from the run that
its message names, recorded in `runs/`.

| Release | Its commit's message begins | Commit | Figures from | Date |
|---|---|---|---|---|
| 1.0 | "Release 1.0 (run 19)" | `aff10c7` | run 19, `runs/19_single_make_signoff.rst` | 2026-12-25 |
| 1.1 | "Release 1.1 (run 20)" | the last commit whose message begins so | run 20, `runs/20_release_1_1.rst` | 2026-12-26 |

## Release 1.1

Release 1.1's figures come from run 20 (`runs/20_release_1_1.rst`): one
build from an empty folder in a clean clone at commit `722065d`.
`make signoff` built the frozen design and the ECO and ran the bank's, the
ECO bank's and the front end's sign-off, their DRC draws and the checks
that need no top. It was stopped while the front end's sign-off run went
on, so that the two tops' runs could go side by side; those were started
with make's own commands, and the project's checks that need them were run
by hand with their make targets, since a second `make signoff` in the same
folder had not started when the release landed (record, section 1). The
ECO's scan shift and layout figures and the top's `--seed 3` DRC draw have
no result from this run. The commits
after `722065d` change documents only. The block is not signed off: both
tops stand on the two rows of the sign-off command itself, and the
project's own check of the top's drop, which now weighs each partition's
load by where its cells and register files draw it, fails.

- `wpq_bank`: SIGNOFF PASS with 28 checks in both modes (`func`, `shift`),
  +46.0 ps setup at SS, +6.8 ps hold at FF.
- `wpq_bank_eco`, the bank after the ECO: SIGNOFF PASS with 29 checks, the
  `[frozen]` table (7 of 7 items) and the ECO's goals (540 cells added,
  311 removed, 3 moved) included.
- `wpq_frontend`: SIGNOFF PASS with 27 checks, +17.0 ps / +2.0 ps.
- `wpq_top`: SIGNOFF OPEN, 27 checks passed, `drc`, `lvs`, `levels`
  and `power` among them; open only on the tool rows `ir` (2.41% VDD, 2.50% VSS against
  2.0%) and `mutants` (25 of 30 caught). Against the partitions' views,
  setup is +91.8 ps at SS and hold +8.2 ps at FF.
- `wpq_top_eco`, the top with the ECO bank: SIGNOFF OPEN, 28 checks passed,
  `[frozen]` (26 of 26 items), `drc`, `gatesim` and `goals` among them; open
  only on the same two tool rows (`ir` 2.41% VDD, 2.50% VSS); +91.8 ps /
  +8.2 ps.
- Every detailed route and ECO route of the three levels and both routes
  of the bank ECO ended with no router marker. Sign-off's DRC passed in
  every run and in two more draws of windows (`--seed 2`, `--seed 3`) on
  the bank, the front end and the ECO bank, and in the top's `--seed 2`
  draw; its `--seed 3` draw had not finished when the release landed.
- The project's checks on both designs: flat timing in both modes at
  SS and FF (frozen setup +20.6 ps, hold +2.0 ps; ECO +4.7 ps / +2.0 ps; insertion
  340.6 to 519.6 ps against 595) and the rest as listed in the record
  (section 7), where `make top-ir` fails: 2.35% VDD, 2.16% VSS on the frozen top,
  2.35% VDD, 2.16% VSS with the ECO bank, against 2.0%.
- `signoff run --release` on this build: the bank SIGNOFF PASS (29 checks)
  and the ECO bank SIGNOFF PASS (30 checks). The front end's and the two
  tops' release runs were not run on this build (record, section 8).
- The front end's clock-tree stage now repeats: its cell mirroring runs in
  a session of its own (commit `6adb60b`), and a second build from the same
  commit gave the same databases through the tree stage and the same GDS,
  DEF and netlists for every stage compared; the database files after the
  global route's hold repair differ in bytes while the design in them is
  the same (record, section 2).
- Flat hold and the top's own sign-off now agree: flat timing counted the
  port budgets from the mean clock arrival over every register, the
  partitions' included, where sign-off counts from the top's own registers,
  which moved the input delay's reference 8.1 ps early at FF
  (Interlaken-WPQ specification, section 3; record, section 3).

The targets are listed below, with the frozen design and the ECO side by
side. Every figure is from run 20 unless the row names another run (runs
are listed in `runs/index.rst`). Figures that rest on the macro's
typical-only Liberty are estimates.

| Target | Required | Frozen design | ECO |
|---|---|---|---|
| Host and media throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | 108.84 GB/s |
| Idle latency, first beat to media handshake | at most 15 cycles | 13 cycles | 13 cycles |
| Sign-off, bank | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks |
| Sign-off, front end | SIGNOFF PASS | PASS, 27 checks | the frozen front end |
| Sign-off, top | SIGNOFF PASS | OPEN: 27 checks pass; `ir` and `mutants` open on tool rows | OPEN: 28 checks pass, `[frozen]` among them; `ir` and `mutants` open on tool rows |
| Setup SS / hold FF, bank, sign-off | at least 0 | +46.0 ps / +6.8 ps | +4.7 ps / +6.8 ps |
| Setup SS / hold FF, front end, sign-off | at least 0 | +17.0 ps / +2.0 ps | the frozen front end |
| Setup SS / hold FF, top, sign-off (partition views) | at least 0 | +91.8 ps / +8.2 ps | +91.8 ps / +8.2 ps |
| Setup SS / hold FF, flat, `func` | at least 0 | +20.6 ps / +2.0 ps | +4.7 ps / +2.0 ps |
| Setup SS / hold FF, flat, `shift` | at least 0 | +691.6 ps / +2.0 ps | +691.6 ps / +2.0 ps |
| Clock insertion, flat, SS late | at most 595 ps | 340.6 to 519.6 ps | 340.6 to 519.6 ps |
| Skew at port registers, flat, SS / FF | ASAP7 bar of sign-off | 44.6 ps / 28.8 ps | 44.6 ps / 28.8 ps |
| Router markers | 0 | 0 on all six routes | 0 on both routes of the bank ECO |
| Sign-off DRC, level runs and two more draws | pass | pass | pass |
| Static drop, bank / front end | at most 1.0% | 0.82% / 0.37% | 0.82% / the frozen front end |
| Static drop, top | at most 2.0% | sign-off 2.41% VDD, 2.50% VSS (each partition's power at one point per strap); `make top-ir` 2.35% VDD, 2.16% VSS, where each partition's load is drawn (fails; 1.46%, 1.35% in equal parts along the straps) | sign-off 2.41% VDD, 2.50% VSS; `make top-ir` 2.35% VDD, 2.16% VSS (fails) |
| Gated registers of the merge, setup SS / hold FF | at least 0 (ECO target) | +120.3 ps / +25.4 ps | +18.7 ps / +25.5 ps |
| Cells added / removed / moved | at most 800 / 500 / 10 (ECO targets) | .. | 540 / 311 / 3, and 12 resized in place |
| `[frozen]` tables | pass | .. | bank 7 of 7 items, top 26 of 26 |
| Power of the workload run, bank / top at TT | .. | 65.9 mW / 318.0 mW | 66.0 mW / 318.3 mW |
| Clock-pin slew at TT | at most 60 ps | bank 31.3 ps, top 33.8 ps (runs 09, 10) | .. |
| Macro lead over bank flops at FF | at least 42 ps | 45.6 to 61.5 ps (run 09) | .. |
| Bank cells (estimate) | 22,000 | 14,313 at 16 entries per source (run 01) | 14,209 synthesized |
| Front-end cells (estimate) | 22,000 | 51,717 (run 01) | .. |
| Top's own cells (estimate) | 10,000 | 26,364 (run 01) | .. |
| SLVT share of cells | at most 32% | 3.91% | 4.43% (run 19) |
| Outline, bank / front end | goal of the locked limits | 9,468.6 um2 / 18,811.7 um2 | unchanged |
| Utilization, bank / front end | 54% / 52% at the floorplan | 54.5% / 52.3% floorplan, 60.6% / 62.4% routed | bank 60.9% routed |
| Channels between partitions | at most 12 um | 8.64 um | 8.64 um |
| Scan shift through every chain | every chain returns its pattern | 12 chains | 12 chains (run 19) |
| Testbench, mutants | 26 of 30, 14 of 20 in control | bank 29 of 30, 17 of 20; front end 27 of 30, 20 of 20; top 25 of 30 (the five survivors proved equivalent by `make mutant-proofs`), 20 of 20 | bank 29 of 30, 17 of 20; top 25 of 30, the same five survivors proved on the ECO's RTL (24 of 30 before `link_walk`) |
| Coverage of lines and branches | 90% | 100% lines, 100% branches (bank, front end) | 100% lines, 100% branches (bank) |

`ENTRIES_PER_SOURCE` stays at 16, the largest accepted value, because the bank
is under its 22,000-cell estimate at 16. The front end and the top are over
their estimates: their storage is set by the credit pools that the sustained
throughput needs (Interlaken-WPQ specification, section 4), and the counts are
reported as measured.

### Open

Every miss stands in `signoff/pending` with its figure.

- The top's drop: `make top-ir` now draws each partition's power where its
  own cells and register files draw it, from the partition's own sign-off
  power run, and reads 2.35% VDD, 2.16% VSS on the frozen top (2.35% VDD, 2.16% VSS with
  the ECO bank) against 2.0%, where equal parts along the straps read
  1.46% VDD and 1.35% VSS. The worst point lies over a bank's register files, whose
  current runs along the bank's thin M6 straps for up to 10 um to the top's
  M7 strap pairs, 20.736 um apart. M7 pairs every 10.368 um over all four
  banks read 1.85% VDD and 1.51% VSS on this floorplan, but 140 of each
  bank's 950 pin slots lie under the added pairs, and over the inner banks
  the outer banks' wires cross on M7 in those slots. So the fix needs the
  partitions' pins planned around a second set of M7 pairs over the
  register-file columns, which rebuilds all three levels and the ECO; it
  was not made in this release (record, section 4).
- `wpq_top:ir` and `wpq_top_eco:ir` (tool): sign-off's own analysis puts
  each partition's whole power at one node of each supply strap and reads
  2.41% VDD and 2.50% VSS on both tops against 2.0%.
- `wpq_top:mutants:all` and `wpq_top_eco:mutants:all` (tool): 25 of 30
  caught; the five survivors change no output at any port, and
  `make mutant-proofs` proves each of them equivalent on the frozen and on
  the ECO's RTL and stands in. The ECO bench now runs `link_walk` inside
  its `merge_full` run, so a release counts it: with no further bench the
  ECO top's draw caught mutant 24 in `merge_full` and left the same five
  survivors.
- `signoff run --release` on this build was run on the bank and the ECO
  bank only; the front end's release run takes longer than its hour and a
  half of sign-off, and the tops' release runs fail on their tool rows as
  a release admits no pending row. They are to be run on this build.
- The database files from the global route on do not repeat byte for
  byte, though every view written from them does; the second build's
  front end after its detailed route and its top after its global route
  were not compared, as that build was stopped for memory (record,
  section 2).

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/wpq_top.toml --only
lock,design,bench,coverage,mutants`, the ECO's pick-cycle run on the ECO and
frozen RTL and `signoff run signoff/wpq_top_eco.toml --only design,bench`, the
bank's flow through global placement with the flow's own checks (unconstrained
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
| `make scan-shift`, `make reset-xsim`, `make flat-timing`, `make layout-figures`, `make top-ir`, `make router-markers` | the project's own checks; `make check-own-bad` runs them on their bad inputs |
| `make eco-merge-timing`, `make eco-frozen-except`, `make eco-router-markers` | the ECO's own checks: slack of the registers that the merge refusal gates, the frozen table's list of removed and moved cells, and the ECO routes' markers |
| `make mutant-proofs` | equivalence proofs (SBY, PDR or k-induction) of the five mutants that the top's draw leaves, and one proof that must fail on a caught mutant |
| `make pictures`, `make pictures-final` | `build/LEVEL/layout.png` after placement, `build/LEVEL/layout_final.png` of the final layout |
| `make handoff` | the hand-off views of the frozen design and of the ECO in `build/handoff/frozen` and `build/handoff/eco` (flat GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF by corner, SDC by mode) |
| `make eco-sources`, `make eco-bench`, `make eco-directed-frozen` | the ECO's patched RTL and bench, its design and bench checks, and the pick-cycle run failing on the frozen RTL |
| `make model` | the two Murphi models with rumur |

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
| `eco/` | the bank ECO's RTL and bench patches and its make fragments |
