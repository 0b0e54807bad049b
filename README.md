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

The RTL is frozen at commit `9f19cde`. Run 17 built every level from an
empty build folder with `make signoff` in a clean clone, starting at commit
`c3fc7a9`. Three faults were fixed on the way (commits `fed515b`,
`960bed3`, `82a0d88`), each by resuming `make` in the same folder, so the
stages before the ECO stage are built once and the ECO stages and all
that follows were built by commit `82a0d88`. It is therefore not yet the
single clean run that the sign-off needs. Its results:

- `wpq_bank`: SIGNOFF PASS, 28 checks in both modes (`func`, `shift`),
  the locked outline goal included.
- `wpq_frontend`: SIGNOFF FAIL on `electrical` alone: 15 pins over the
  slew limit at FF after the ECO stage routed every net again. The stage
  now repairs 10% inside the limits (commit `058abf5`), not yet built.
- `wpq_top`: a `signoff run` with every check, started beside the make's
  own one so as to read the figures early, passed every check that it
  reached but the two listed tool rows, `ir` (2.41% VDD, 2.48% VSS against
  2.0% in sign-off's lumped model) and `mutants` (25 of 30); it was stopped
  before `drc` and `levels`. The top's run inside `make signoff`, which
  waits for the partitions' reports, was still going when this landed, so
  run 17 records no verdict for the top.
- Every detailed route and ECO route ended with no router marker, and no
  ECO route met a pin without an access point. Sign-off's DRC passed on
  the bank and the front end, and with two more draws of windows on every
  level; the top's first draw was in the unfinished run.
- The project's own checks on run 17's layouts: flat timing passes in both
  modes at SS and FF (hold +0.8 ps at FF, insertion 337.5 to 518.7 ps
  against 595), the mutant proofs prove the five survivors and fail on the
  caught mutant 95, the four-state reset simulation, the power sources, the
  router markers and the layout figures pass (SLVT 3.89%, channels 8.64
  um), and `make top-ir` passes with 1.46% (VDD) and 1.35% (VSS) against
  2.0%. Flat timing in `shift`, the layout figures and `make top-ir` were
  run by hand beside the make run, the last on the inputs of the early top
  run. The scan shift was not run on run 17's netlists (run 15: 12 chains).

The block is not signed off. The figures below come from run 17 unless a
row names another run (runs are listed in `runs/index.rst`). Figures that
rest on the macro's typical-only Liberty are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Host throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | run 17, `workload` |
| Media throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | run 17, `workload` |
| Idle latency, first beat to media handshake | at most 15 cycles | 13 cycles | run 17, `idle_latency` |
| Sign-off, `wpq_bank` (both modes) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 17 |
| Sign-off, `wpq_frontend` (both modes) | SIGNOFF PASS | SIGNOFF FAIL: `electrical` (15 slew pins at FF, 0.339 ns against 0.32) | run 17 |
| Sign-off, `wpq_top` (both modes) | SIGNOFF PASS | every check passes but the tool rows `ir` and `mutants` (run without `drc` and `levels`); the full run did not finish | run 17 |
| Setup / hold, bank, sign-off | at least 0 | +41.6 ps SS / +5.8 ps FF | run 17 |
| Setup / hold, front end, sign-off | at least 0 | +16.8 ps SS / +0.9 ps FF | run 17 |
| Setup / hold, top, sign-off (partition views) | at least 0 | +93.3 ps SS / +7.6 ps FF | run 17 |
| Setup / hold, flat, SS / FF, `func` and `shift` | at least 0 | +21.3 ps / +0.8 ps (`func`), +689.2 ps / +0.8 ps (`shift`) | run 17, `make flat-timing` |
| Clock insertion, flat, SS late | at most 595 ps | 337.5 to 518.7 ps | run 17, `make flat-timing` |
| Router markers, every route | 0 | 0 on all six routes | run 17, `make router-markers` |
| Static drop, bank / front end | at most 1.0% | 0.82% / 0.37% | run 17 |
| Static drop, top | at most 2.0% | sign-off 2.41% VDD, 2.48% VSS (each partition's power at one point per strap); `make top-ir` 1.46% VDD, 1.35% VSS | run 17 |
| Power of the workload run | .. | bank 65.9 mW, front end 35.0 mW, block 319.3 mW (run 15, estimate) | run 17 |
| Clock-pin slew at TT | at most 60 ps | bank 31.3 ps, top 33.8 ps | runs 09, 10 |
| Skew at port registers, flat, SS / FF | ASAP7 bar of sign-off | 45.1 ps / 29.0 ps | run 17 |
| Macro lead over bank flops at FF | at least 42 ps | 45.6 to 61.5 ps | run 09 |
| Bank cells (estimate) | 22,000 | 14,313 at 16 entries per source | run 01 |
| Front-end cells (estimate) | 22,000 | 51,717 | run 01 |
| Top's own cells (estimate) | 10,000 | 26,364 | run 01 |
| SLVT share of cells | at most 32% | 3.89% over the final design | run 17 |
| Outline, bank / front end | goal of the locked limits | 9,468.6 um2 / 18,811.7 um2 | run 17 |
| Utilization, bank | 54% floorplan | 54.5% floorplan, 60.6% routed | run 17 |
| Utilization, front end | 52% floorplan | 52.3% floorplan, 62.4% routed | run 17 |
| Channels between partitions | at most 12 um | 8.64 um | run 15, `make layout-figures` |
| Scan shift through every chain | every chain returns its pattern | 12 chains, final netlists | run 15, `make scan-shift` |
| Testbench, mutants | 26 of 30, 14 of 20 in control | top 25 of 30 (the five survivors proved equivalent by `make mutant-proofs`), 20 of 20; bank and front end pass | run 17 |
| Coverage of lines and branches | 90% | 100% lines, 99.6% branches | run 17 |

`ENTRIES_PER_SOURCE` stays at 16, the largest accepted value, because the bank
is under its 22,000-cell estimate at 16. The front end and the top are over
their estimates: their storage is set by the credit pools that the sustained
throughput needs (Interlaken-WPQ specification, section 4), and the counts are
reported as measured.

### Open

Every miss stands in `signoff/pending` with its figure.

- One `make signoff` from a clean checkout and an empty build folder, at
  the final commit, with every level passing: run 17 was resumed three
  times after fixes, and its front end missed slew.
- `wpq_frontend:electrical`: 15 pins at 0.339 ns against 0.32 ns at FF
  (run 17); the fix (repair 10% inside the limits before the ECO stage
  routes every net again) is committed and not yet built.
- `wpq_top:ir` (tool): sign-off's analysis puts each partition's whole
  power at one node of each supply strap, at its centre. After three
  attempts (runs 13, 15 and 17) it reads sign-off 2.41% VDD, 2.48% VSS (each partition's power at one point per strap); `make top-ir` 1.46% VDD, 1.35% VSSSHORT against 2.0%. `make
  top-ir` stands in with the load drawn along the straps.
- `wpq_top:mutants:all` (tool): top 25 of 30 (the five survivors proved equivalent by `make mutant-proofs`), 20 of 20; bank and front end passSHORT. `make mutant-proofs` proves
  each survivor equivalent to the original and stands in.
- The bank ECO: its patch and layout stage exist (`eco/`, tried on run
  15's bank, sign-off `equiv` passes), but its sign-off configurations have
  no `[frozen]` table yet, and `make signoff` does not yet build it.
- The known drain-pick erratum (interface specification, section 3.4), which
  the ECO removes.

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
