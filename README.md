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
for an RTL change. All three levels are routed to GDS and have been through
`signoff run` with every check in both modes (`func`, `shift`), and `make
signoff` has run the project's own checks on the final databases. The bank
passes every check. The front end passes 22 checks, timing, DRC, LVS and
drop among them, and its constraint audit (`sdc`, `constrained`,
`exceptions`, `clocks`) did not finish within its 60-minute limit. The top
passes timing, power and 24 checks in all, and fails four: static drop
(13.9% against 2.0%), LVS (123 shorts at the front end's edges), DRC
(mostly V6 spacing in its grid's via arrays) and `levels` (the front end's
run did not pass). Its mutant check is a listed miss. The block as a whole
is therefore not signed off. The project's own checks pass: flat timing and
insertion, scan shift through every chain, layout figures, the four-state
reset simulation and the bump check.

The figures below come from runs 09, 12 and 13 (listed in `runs/index.rst`),
with the flow of commit `d231dc3` and the sign-off configuration of commit
`54d544e`. Figures that rest on the macro's typical-only Liberty are
estimates, and so are the top's power and drop, since the front end's own
run had not ended when the top's run read it, and the top counted the
front end's power from Liberty.

| Target | Required | Measured | Run |
|---|---|---|---|
| Host throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | run 05, `workload` |
| Media throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | run 05, `workload` |
| Idle latency, first beat to media handshake | at most 15 cycles | 13 cycles | run 05, `idle_latency` |
| Sign-off, `wpq_bank` (both modes) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 09, repeated in run 13 |
| Sign-off, `wpq_frontend` (both modes) | SIGNOFF PASS | SIGNOFF FAIL: constraint audit timed out; 22 checks pass | run 12 |
| Sign-off, `wpq_top` (both modes) | SIGNOFF PASS | SIGNOFF FAIL: `ir`, `drc`, `lvs`, `levels`; `mutants` listed | run 13 |
| Setup / hold, bank, sign-off | at least 0 | +28.2 ps SS / +5.3 ps FF | run 09 |
| Setup / hold, front end, sign-off | at least 0 | +6.9 ps SS / +3.0 ps FF | run 12 |
| Setup / hold, top, sign-off (partition views) | at least 0 | +107.0 ps SS / +2.2 ps FF | run 13 |
| Setup / hold, flat, SS / FF | at least 0 | +6.9 ps / +0.1 ps | run 13, `make flat-timing` |
| Clock insertion, flat, SS late | at most 595 ps | 318.6 to 512.8 ps | run 13, `make flat-timing` |
| Static drop, bank / front end | at most 1.0% | 0.82% / 0.32% | runs 09, 12 |
| Static drop, top | at most 2.0% | 13.9% VDD, 11.5% VSS (estimate) | run 13 |
| Power of the workload run | .. | bank 66.3 mW, front end 34.9 mW, block 284.4 mW (estimate) | runs 09, 12, 13 |
| Clock-pin slew at TT | at most 60 ps | bank 31.3 ps, top 33.8 ps | runs 09, 10 |
| Skew at port registers, flat, SS / FF | ASAP7 bar of sign-off | 43.6 ps / 27.2 ps | run 13 |
| Macro lead over bank flops at FF | at least 42 ps | 45.6 to 61.5 ps | run 09 |
| Bank cells (estimate) | 22,000 | 14,313 at 16 entries per source | run 01 |
| Front-end cells (estimate) | 22,000 | 51,717 | run 01 |
| Top's own cells (estimate) | 10,000 | 26,364 | run 01 |
| SLVT share of cells | at most 32% | 3.84% over the final design | run 13, `make layout-figures` |
| Utilization, bank | 54% floorplan | 54.9% placed, 61.15% routed | runs 02, 13 |
| Utilization, front end | 52% floorplan | 51.7% placed, 62.62% routed | runs 03, 13 |
| Channels between partitions | at most 12 um | 8.64 um | run 13, `make layout-figures` |
| Scan shift through every chain | every chain returns its pattern | 12 chains, final netlists | run 13, `make scan-shift` |
| ECO setup reserve into the merge decision | at least 165 ps | 291 ps | run 02 |
| Testbench, mutants | 26 of 30, 14 of 20 in control | top 25 of 30, 20 of 20; bank and front end pass | runs 09, 12, 13 |
| Coverage of lines and branches | 90% | 100% lines, 99.6% branches | run 13 |

`ENTRIES_PER_SOURCE` stays at 16, the largest accepted value, because the bank
is under its 22,000-cell estimate at 16. The front end and the top are over
their estimates: their storage is set by the credit pools that the sustained
throughput needs (Interlaken-WPQ specification, section 4), and the counts are
reported as measured.

### Open

Every miss stands in `signoff/pending` with its figure.

- `wpq_top:ir`: static drop of 13.9% (VDD) and 11.5% (VSS) against 2.0%.
  The worst node of each bank is at its centre, where the analysis applies
  the bank's 66.3 mW at one node of its M6 pins, fed by M7 straps on a
  20.7 um pitch. Top cells reach 4.2%. The next top grid needs more M7 and
  M8 over the partitions and the station regions (run 13).
- `wpq_top:lvs`: 123 shorts at the front end's edges. The partitions'
  abstracts obstruct only their cores, and the top routes to a pin through
  the band between core and edge, where the front end's router has run
  pin-access wires on 6,626 nets. The partitions need routing blockages
  over that band, or abstracts that obstruct it outside each pin.
- `wpq_top:drc`: 12,145 V6 spacing markers in the top grid's via arrays
  (pdngen's default cut pitch), 66 bent M6 wires, and 20 spacing markers at
  the front end's edges from the same band as the shorts.
- `wpq_top:levels`: the front end's own run had not ended when the top's
  check read it, and then ended with SIGNOFF FAIL on its audit.
- `wpq_top:mutants:all`: 25 of 30 caught. The five survivors of the draw by
  sign-off 1.6d change no port output, and the command skipped its
  equivalence analysis at this design size (testbench description,
  section 7).
- `wpq_frontend:sdc`, `constrained`, `exceptions`, `clocks`: the
  constraint audit did not finish within 60 minutes (patience 3) on the
  front end's 6,402 ports, each with its own reference pin; the bank's took
  3 minutes. The next run needs a longer patience.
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
