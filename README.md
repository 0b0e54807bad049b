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

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, the last whose message begins "Release
1.0 (run 19)". Its figures come from run 19 (`runs/19_single_make_signoff.rst`):
one `make signoff` from an empty build folder in a clean clone at commit
`2159ce4` built the frozen design and the ECO and ran all five sign-off
configurations, the further DRC draws and the project's checks on the
frozen design. Six of the ECO's own checks did not run in it, for want of
a Makefile rule for the levels' scan chain lists; commit `9d62834` adds the
rule, and `make signoff` run again in the same folder rebuilt nothing and
passed every step. `make handoff` then built both sets of views. The block
is not signed off: both tops stand on two rows of the sign-off command
itself, listed below with the project's checks that stand in for them.

- `wpq_bank`: SIGNOFF PASS with 28 checks in both modes (`func`, `shift`).
- `wpq_bank_eco`, the bank after the ECO: SIGNOFF PASS with 29 checks, the
  `[frozen]` table and the ECO's goals included.
- `wpq_frontend`: SIGNOFF PASS with 27 checks.
- `wpq_top`: SIGNOFF OPEN, 27 checks passed, `drc`, `lvs`, `levels` and
  `power` among them; open only on the tool rows `ir` (2.41% VDD, 2.50% VSS
  against 2.0%) and `mutants` (25 of 30 caught). Against the partitions'
  views, setup is +91.9 ps at SS and hold +7.1 ps at FF.
- `wpq_top_eco`, the top with the ECO bank: SIGNOFF OPEN, 28 checks passed,
  `[frozen]` (26 of 26 items), `drc`, `gatesim` and `goals` among them; open
  only on the same two tool rows.
- Every detailed route and ECO route of the three levels and both routes
  of the bank ECO ended with no router marker. Sign-off's DRC passed in
  every run and in two more draws of windows (`--seed 2`, `--seed 3`) on
  each level and on the ECO bank.
- The project's checks passed on both designs: flat timing in both modes
  at SS and FF (frozen setup +22.2 ps, ECO +4.7 ps; hold +0.3 ps and
  +0.4 ps at FF; insertion 341.1 to 520.7 ps against 595), the scan shift
  through all 12 chains, the four-state reset simulation, the layout
  figures (SLVT 3.92% and 4.43%, channels 8.64 um), `make top-ir` (1.46%
  VDD, 1.35% VSS against 2.0%), the router markers, the power sources and
  the mutant proofs; and the ECO's own: the gated registers keep +18.7 ps
  of setup at SS and +25.5 ps of hold at FF (frozen +120.3 ps, +25.4 ps),
  the frozen table lists exactly the build's removed and moved cells, and
  the pick-cycle run passes on the ECO's RTL and fails on the frozen RTL.
- `signoff run --release`: the bank and the ECO bank SIGNOFF PASS (run 18,
  29 and 30 checks, on layouts identical to run 19's); the front end
  SIGNOFF PASS (28 checks) on run 18's front end, built from the same
  inputs and one mirrored cell apart from run 19's. On run 19's top with
  the ECO bank: SIGNOFF FAIL, 29 checks passed, failed `ir` and `mutants`,
  as a release admits no pending row, and `mutants` caught 24 of 30 there,
  because at a release the ECO's extra bench (`pick_cycle`, `link_walk`)
  does not count and mutant 24 survives the main bench. On run 19's frozen
  top the release run was stopped by the out-of-memory killer (20 GB in the
  command's process) after 23 checks had passed and `ir` and `mutants` had
  failed; `lvs`, `drc`, `levels`, `goals` and `record` were not reached.
  The release run on run 19's own front end was stopped to land, after
  22 checks had passed, with its timing audits still running.

The targets are listed below, with the frozen design and the ECO side by
side. Every figure is from run 19 unless the row names another run (runs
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
| Setup SS / hold FF, front end, sign-off | at least 0 | +18.4 ps / +1.2 ps | the frozen front end |
| Setup SS / hold FF, top, sign-off (partition views) | at least 0 | +91.9 ps / +7.1 ps | +91.9 ps / +7.1 ps |
| Setup SS / hold FF, flat, `func` | at least 0 | +22.2 ps / +0.3 ps | +4.7 ps / +0.4 ps |
| Setup SS / hold FF, flat, `shift` | at least 0 | +690.2 ps / +0.3 ps | +690.2 ps / +0.4 ps |
| Clock insertion, flat, SS late | at most 595 ps | 341.1 to 520.7 ps | 341.1 to 520.7 ps |
| Skew at port registers, flat, SS / FF | ASAP7 bar of sign-off | 45.0 ps / 29.2 ps | 45.0 ps / 29.2 ps |
| Router markers | 0 | 0 on all six routes | 0 on both routes of the bank ECO |
| Sign-off DRC, level runs and two more draws | pass | pass | pass |
| Static drop, bank / front end | at most 1.0% | 0.82% / 0.37% | 0.82% / the frozen front end |
| Static drop, top | at most 2.0% | sign-off 2.41% VDD, 2.50% VSS (each partition's power at one point per strap); `make top-ir` 1.46% VDD, 1.35% VSS | sign-off 2.41% VDD, 2.50% VSS; `make top-ir` 1.46% VDD, 1.35% VSS |
| Gated registers of the merge, setup SS / hold FF | at least 0 (ECO target) | +120.3 ps / +25.4 ps | +18.7 ps / +25.5 ps |
| Cells added / removed / moved | at most 800 / 500 / 10 (ECO targets) | .. | 540 / 311 / 3, and 12 resized in place |
| `[frozen]` tables | pass | .. | bank 7 of 7 items, top 26 of 26 |
| Power of the workload run, bank / top at TT | .. | 65.9 mW / 318.0 mW | 66.0 mW / 318.3 mW |
| Clock-pin slew at TT | at most 60 ps | bank 31.3 ps, top 33.8 ps (runs 09, 10) | .. |
| Macro lead over bank flops at FF | at least 42 ps | 45.6 to 61.5 ps (run 09) | .. |
| Bank cells (estimate) | 22,000 | 14,313 at 16 entries per source (run 01) | 14,209 synthesized |
| Front-end cells (estimate) | 22,000 | 51,717 (run 01) | .. |
| Top's own cells (estimate) | 10,000 | 26,364 (run 01) | .. |
| SLVT share of cells | at most 32% | 3.92% | 4.43% |
| Outline, bank / front end | goal of the locked limits | 9,468.6 um2 / 18,811.7 um2 | unchanged |
| Utilization, bank / front end | 54% / 52% at the floorplan | 54.5% / 52.3% floorplan, 60.6% / 62.4% routed | bank 60.9% routed |
| Channels between partitions | at most 12 um | 8.64 um | 8.64 um |
| Scan shift through every chain | every chain returns its pattern | 12 chains | 12 chains |
| Testbench, mutants | 26 of 30, 14 of 20 in control | bank 29 of 30, 17 of 20; front end 27 of 30, 20 of 20; top 25 of 30 (the five survivors proved equivalent by `make mutant-proofs`), 20 of 20 | bank 29 of 30, 17 of 20; top 25 of 30, the same five survivors proved on the ECO's RTL (24 of 30 before `link_walk`) |
| Coverage of lines and branches | 90% | 100% lines, 100% branches (bank, front end) | 100% lines, 100% branches (bank) |

`ENTRIES_PER_SOURCE` stays at 16, the largest accepted value, because the bank
is under its 22,000-cell estimate at 16. The front end and the top are over
their estimates: their storage is set by the credit pools that the sustained
throughput needs (Interlaken-WPQ specification, section 4), and the counts are
reported as measured.

### Open

Every miss stands in `signoff/pending` with its figure.

- `wpq_top:ir` and `wpq_top_eco:ir` (tool): sign-off's analysis puts each
  partition's whole power at one node of each supply strap. After three
  attempts (runs 13, 15 and 17) it reads 2.41% VDD and 2.50% VSS against
  2.0% (run 19); `make top-ir`, with the load drawn along the straps,
  stands in with 1.46% VDD and 1.35% VSS and runs in `make signoff`.
- `wpq_top:mutants:all` and `wpq_top_eco:mutants:all` (tool): 25 of 30
  caught; the five survivors change no output at any port, and
  `make mutant-proofs` proves each of them equivalent on the frozen and on
  the ECO's RTL and stands in.
- So `signoff run --release` cannot pass at either top while those rows
  stand (run 19's result is given above). At a release the ECO top's
  mutants also lose `link_walk`, which stands in an extra bench because
  the main bench already has the twelve runs that the design check
  allows; folding it into one of those twelve runs of the ECO bench would
  let it count there.
- Flat hold at FF passes by +0.3 ps (+0.4 ps with the ECO bank) on the
  top's input path `host_wr_addr[7]` to `g_host[0].u_host.hs_addr[7]_reg`,
  which the top's own sign-off reads at +7.1 ps; the difference between
  the two analyses of this path is not yet traced.
- The front end's clock-tree stage is not exactly repeatable: run 19's
  mirrored one cell fewer than run 18's at the same inputs and thread
  count, so the front end and the top differ slightly between the two
  runs, with the same slack at the stage.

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
