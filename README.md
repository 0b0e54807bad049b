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

## Status

The RTL is frozen at commit `9f19cde`: no run of the first full pass called
for an RTL change. The bank is signed off (`SIGNOFF PASS`, every check,
run 09, flow of commit `9596d16`). The top is routed with no router
violation, and a sign-off run of its timing groups against the front end's
tree-stage views passes setup and misses hold by up to 8.9 ps (run 10, flow
of commit `67f4bae`). The front end's detailed route is not finished (run
11), so the front end has no GDS or sign-off run, the top's full sign-off
and `make signoff` have not completed, and the block as a whole is not
signed off. The figures below come from those runs (listed in
`runs/index.rst`); figures that rest on the macro's typical-only Liberty or
on a partition's tree-stage views are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Host throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | run 05, `workload` |
| Media throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | run 05, `workload` |
| Idle latency, first beat to media handshake | at most 15 cycles | 13 cycles | run 05, `idle_latency` |
| Sign-off, `wpq_bank` (both modes) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 09 |
| Setup / hold, bank, sign-off | at least 0 | +28.2 ps SS / +5.3 ps FF | run 09 |
| Static drop, bank | at most 1.0% | 0.82% | run 09 |
| Setup / hold, top, sign-off timing only | at least 0 | +106.9 ps SS / -8.9 ps FF (estimate) | run 10 |
| Clock-pin slew at TT | at most 60 ps | bank 31.3 ps, top 33.8 ps | runs 09, 10 |
| Skew at port registers | ASAP7 bar of sign-off | bank 48 ps, top 46 ps | runs 09, 10 |
| Macro lead over bank flops at FF | at least 42 ps | 45.6 to 61.5 ps | run 09 |
| Clock insertion, flat, SS late | at most 595 ps | not measured; top registers 492 to 528 ps | run 10 |
| Static drop, top | at most 2.0% | not measured | |
| Sign-off, `wpq_frontend` and `wpq_top` | SIGNOFF PASS | not run | run 11 |
| Bank cells (estimate) | 22,000 | 14,313 at 16 entries per source | run 01 |
| Front-end cells (estimate) | 22,000 | 51,717 | run 01 |
| Top's own cells (estimate) | 10,000 | 26,364 | run 01 |
| SLVT share of cells | at most 32% | 5.2% over the placed design | `make layout-figures`, placed |
| Utilization, bank | 54% floorplan | 54.9% placed, 61.1% routed | runs 02, 09 |
| Utilization, front end | 52% floorplan | 51.7% placed, 65.7% after its tree | runs 03, 11 |
| Channels between partitions | at most 12 um | 8.64 um | run 04, floorplan check |
| ECO setup reserve into the merge decision | at least 165 ps | 291 ps | run 02 |
| Testbench, mutants | 26 of 30, 14 of 20 in control | top 25 of 30, 20 of 20; bank passes | runs 05, 09 |
| Coverage of lines and branches | 90% | passed (in CI) | run 05 |

`ENTRIES_PER_SOURCE` stays at 16, the largest accepted value, because the bank
is under its 22,000-cell estimate at 16. The front end and the top are over
their estimates: their storage is set by the credit pools that the sustained
throughput needs (Interlaken-WPQ specification, section 4), and the counts are
reported as measured.

### Open

Every miss stands in `signoff/pending` with its figure.

- The front end's detailed route (run 11): global routing left 1,406
  overflows beside the pins, where 6,401 port buffers and most of its
  14,017 hold buffers sit, and detailed routing converges slowly. Its
  sign-off, and with it the top's GDS, DRC, LVS, power, IR and levels
  checks, the flat timing and insertion, and the scan shift on the routed
  levels, wait for it.
- `wpq_top:slack`: hold at FF misses by up to 8.9 ps on 82 paths into the
  front end's host pins (against the front end's tree-stage views).
- `wpq_top:mutants:all`: 25 of 30 caught. The five survivors change no port
  output, and the command skipped its equivalence analysis at this design
  size (testbench description, section 7).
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
| `make signoff` | every level to GDS, `signoff run` on each, the scan shift, the four-state reset simulation, flat timing and the layout figures; fails if any step fails |
| `make signoff-LEVEL` | one level's sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make scan-shift`, `make reset-xsim`, `make flat-timing`, `make layout-figures` | the project's own checks; `make check-own-bad` runs them on their bad inputs |
| `make pictures` | `build/LEVEL/layout.png` |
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
