# Interlaken-WPQ

Interlaken-WPQ is the persistent write-pending queue of a CXL Type 3 memory
expander controller, in ASAP7 at 850 MHz. It accepts full and partial 64-byte
line writes from four host ports, holds them in four banks inside the
persistence domain, merges same-port rewrites, and drains every line to two
DDR5 media ports in dependency order. A global persistent flush, from the
power-fail sideband or from APB, empties it on demand. The design is built as
two hardened partition types, `wpq_bank` (four instances, nine
`fakeregfile_64x64` macros each) and `wpq_frontend`, under the top `wpq_top`.

![wpq_top after routing](doc/layout_top_routed.png)

![wpq_frontend after routing](doc/layout_frontend_routed.png)

## Status

The RTL is frozen at commit `9f19cde`: no run of the first full pass called
for an RTL change. The bank and the front end are signed off: `signoff run`
with every check in both modes (`func`, `shift`) gives SIGNOFF PASS for each
(run 15, on GDS streamed without dates). The top went through its ECO stage,
fill and GDS in run 15 and through `signoff run` with every check in both
modes: every check passes but two, each a listed tool limitation, so its
verdict is SIGNOFF OPEN and the block is not signed off. Its static drop
check puts each partition's whole power at one point per supply strap
(5.71% against 2.0%); the project's `make top-ir` stands in with the load
drawn along the straps (1.96%). Its mutant draw leaves five survivors that
change no port output (25 of 30 against 26). One `make signoff` run (run
15) gave a sign-off report for every level in both modes and ran the
project's own checks; all pass but flat timing, which misses hold at FF by
0.1 ps on one path from the front end into the top's media buffer (listed
as `flat-timing`).

The figures below come from the runs named in each row (listed in
`runs/index.rst`). Run 15's come from the flow of commit `9ea6acd` and the
sign-off configuration of commit `5520c5f`; the bank's layout is
run 09's, the front end's run 12's, both signed off again in run 15. Figures
that rest on the macro's typical-only Liberty are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Host throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | run 05, `workload` |
| Media throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | run 05, `workload` |
| Idle latency, first beat to media handshake | at most 15 cycles | 13 cycles | run 05, `idle_latency` |
| Sign-off, `wpq_bank` (both modes) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 09, repeated in runs 13 and 15 |
| Sign-off, `wpq_frontend` (both modes) | SIGNOFF PASS | SIGNOFF PASS, 26 checks | run 14, repeated in run 15 |
| Sign-off, `wpq_top` (both modes) | SIGNOFF PASS | SIGNOFF OPEN: `ir` and `mutants` listed (tool) | run 15 |
| Setup / hold, bank, sign-off | at least 0 | +28.2 ps SS / +5.3 ps FF | run 09 |
| Setup / hold, front end, sign-off | at least 0 | +6.9 ps SS / +3.0 ps FF | run 12 |
| Setup / hold, top, sign-off (partition views) | at least 0 | +104.1 ps SS / +0.9 ps FF | run 15 |
| Setup / hold, flat, SS / FF | at least 0 | +6.9 ps / **-0.1 ps** (one path, listed) | run 15, `make flat-timing` |
| Clock insertion, flat, SS late | at most 595 ps | 325.8 to 512.8 ps | run 15, `make flat-timing` |
| Static drop, bank / front end | at most 1.0% | 0.82% / 0.32% | runs 09, 12 |
| Static drop, top | at most 2.0% | sign-off 5.71% VDD, 5.31% VSS (one point per strap); `make top-ir` 1.96% VDD, 1.70% VSS | run 15 |
| Power of the workload run | .. | bank 66.3 mW, front end 34.9 mW, block 319.3 mW (estimate) | runs 09, 12, 15 |
| Clock-pin slew at TT | at most 60 ps | bank 31.3 ps, top 33.8 ps | runs 09, 10 |
| Skew at port registers, flat, SS / FF | ASAP7 bar of sign-off | 42.1 ps / 26.9 ps | run 15 |
| Macro lead over bank flops at FF | at least 42 ps | 45.6 to 61.5 ps | run 09 |
| Bank cells (estimate) | 22,000 | 14,313 at 16 entries per source | run 01 |
| Front-end cells (estimate) | 22,000 | 51,717 | run 01 |
| Top's own cells (estimate) | 10,000 | 26,364 | run 01 |
| SLVT share of cells | at most 32% | 3.84% over the final design | run 15, `make layout-figures` |
| Utilization, bank | 54% floorplan | 54.9% placed, 61.15% routed | runs 02, 15 |
| Utilization, front end | 52% floorplan | 51.7% placed, 62.62% routed | runs 03, 15 |
| Channels between partitions | at most 12 um | 8.64 um | run 15, `make layout-figures` |
| Scan shift through every chain | every chain returns its pattern | 12 chains, final netlists | run 15, `make scan-shift` |
| ECO setup reserve into the merge decision | at least 165 ps | 291 ps | run 02 |
| Testbench, mutants | 26 of 30, 14 of 20 in control | top 25 of 30, 20 of 20; bank and front end pass | run 15 |
| Coverage of lines and branches | 90% | 100% lines, 99.6% branches | run 13 |

`ENTRIES_PER_SOURCE` stays at 16, the largest accepted value, because the bank
is under its 22,000-cell estimate at 16. The front end and the top are over
their estimates: their storage is set by the credit pools that the sustained
throughput needs (Interlaken-WPQ specification, section 4), and the counts are
reported as measured.

### Open

Every miss stands in `signoff/pending` with its figure.

- `wpq_top:ir` (tool): sign-off's analysis puts each partition's whole
  power at one node of each of its M6 supply straps, at its centre, 9.8 um
  of strap from the top's nearest M7 via; run 15 reads 5.71% (VDD) and
  5.31% (VSS) against 2.0%, most of it inside the bank's own straps. With
  the load drawn along the straps every 5.184 um, the same solver and
  inputs give 1.96% (VDD) and 1.70% (VSS) on run 15's layout; `make
  top-ir` stands in for the check. The margin is thin.
- `flat-timing`: hold at FF, flat, -0.1 ps from
  `u_frontend/ms_data[422]_reg` to `g_media[0].u_media.buffer_entry[1][422]_reg`,
  where the top's sign-off against the front end's timing view reads at
  worst +0.9 ps. The top's ECO repairs hold against the views with a 5 ps
  margin, which the flat clock arrival inside the front end undercuts on
  this path; the next ECO round repairs it from flat timing.
- `wpq_top:mutants:all` (tool): 25 of 30 caught. The five survivors of the
  draw by sign-off 1.6d change no port output, and the command skipped its
  equivalence analysis at this design size (testbench description,
  section 7).
- The top's ECO route ends with 299 router markers (M1 and M2 spacing to
  the rails beside clock nets, one M6 short to the obstruction over the
  front end, two cut spacings) that the routing session before it did not
  report; sign-off's LVS and its DRC (on the deck's draw of 173 of the
  die's 864 windows) pass on the GDS (run 15, section 2.4).
  The stage also restarts its router twice on DRT-1231.
- The top's detailed route is run 14's, made from a global-route database
  whose M6 obstruction was renewed after global routing; a build from the
  floorplan gave the same obstruction, global-route figures and router
  markers up to the seventh iteration, where it was stopped (run 15,
  section 2.5).
- The known drain-pick erratum (interface specification, section 3.4), which
  the ECO removes after sign-off.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/wpq_top.toml --only
lock,design,bench,coverage,mutants`, the bank's flow through global placement with the
flow's own checks (unconstrained endpoints, constraints that match nothing,
macro legality, unconnected supplies), `signoff run --early` on every level,
and the floorplan check. Other targets:

| Target | Result |
|---|---|
| `make synth` | `build/LEVEL/1_synth.v` for each level |
| `make scan` | `build/LEVEL/2_scan.odb`, flops swapped to scan flops |
| `make place` | floorplan, power grid, global placement, chains and detailed placement of every level |
| `make views` | LEF and Liberty (SS, TT, FF) of each placed partition for the top |
| `make views-tree`, `make views-final` | the partitions' views after their trees, and from the routed database with its SPEF |
| `make gds-LEVEL` | clock tree, routing, ECO stage, fill, extraction and GDS of one level |
| `make signoff` | every level to GDS, `signoff run` on each (the top's after the partitions'), two more draws of sign-off's DRC windows on each level (`--seed 2`, `--seed 3`), the scan shift, the four-state reset simulation, flat timing, the layout figures, the top's spread-load drop and the router markers; fails if any step fails |
| `make signoff-LEVEL` | one level's sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make scan-shift`, `make reset-xsim`, `make flat-timing`, `make layout-figures`, `make top-ir`, `make router-markers` | the project's own checks; `make check-own-bad` runs them on their bad inputs |
| `make mutant-proofs` | equivalence proofs (SBY, PDR or k-induction) of the five mutants that the top's draw leaves, and one proof that must fail on a caught mutant |
| `make pictures`, `make pictures-final` | `build/LEVEL/layout.png` after placement, `build/LEVEL/layout_final.png` of the final layout |
| `make handoff-frozen` | the frozen design's hand-off views in `build/handoff/frozen` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF by corner, SDC by mode) |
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
| `doc/` | specification, interface, partitions, review, models, testbench, integration |
| `runs/` | run table and run records |
| `tests/` | model tests and directed cases |
| `eco/` | the bank ECO's RTL and bench patches and its make fragments |
