# Interlaken-WPQ

Interlaken-WPQ is the persistent write-pending queue of a CXL Type 3 memory
expander controller, in ASAP7 at 850 MHz. It accepts full and partial 64-byte
line writes from four host ports, holds them in four banks inside the
persistence domain, merges same-port rewrites, and drains every line to two
DDR5 media ports in dependency order. A global persistent flush, from the
power-fail sideband or from APB, empties it on demand. The design is built as
two hardened partition types, `wpq_bank` (four instances, nine
`fakeregfile_64x64` macros each) and `wpq_frontend`, under the top `wpq_top`.

![wpq_top after placement](doc/layout_top.png)

## Status

The figures below come from commit `9f19cde` (runs listed in `runs/index.rst`).
The RTL is complete and passes its testbench, and the three levels are placed
at the requirements' clock with positive setup slack (ideal clocks). Clock
trees, routing, GDS and the full sign-off are not done yet, so nothing here
is signed off, and the RTL is not frozen. Figures that rest on the macro's
typical-only Liberty or on the partitions' placed-stage models are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Host throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | run 05, `workload` |
| Media throughput, sustained workload | at least 108.8 GB/s | 108.84 GB/s | run 05, `workload` |
| Idle latency, first beat to media handshake | at most 15 cycles | 13 cycles | run 05, `idle_latency` |
| Setup at SS after placement, bank | within about 5% of 1.176 ns (WNS >= -0.06 ns) | +0.153 ns | run 02 |
| Setup at SS after placement, front end | WNS >= -0.06 ns | +0.104 ns | run 03 |
| Setup at SS after placement, top | WNS >= -0.06 ns | +0.192 ns | run 07 |
| Bank cells (estimate) | 22,000 | 14,313 at 16 entries per source | run 01 |
| Front-end cells (estimate) | 22,000 | 51,717 | run 01 |
| Top's own cells (estimate) | 10,000 | 26,364 | run 01 |
| SLVT share of cells | at most 32% | bank 10.1%, front end 8.0%, top 8.5% | run 01 |
| Utilization, bank | 54% | 54.9% | run 02 |
| Utilization, front end | 52% | 51.7% | run 03 |
| Die outline | about 1.2 times as tall as wide | 267.8 x 312.8 um (1.17) | run 04 |
| Channels between partitions | at most 12 um | 8.64 um | run 04, floorplan check |
| ECO setup reserve into the merge decision | at least 165 ps | 291 ps | run 02 |
| Testbench, mutants | 26 of 30, 14 of 20 in control | 25 of 30, 20 of 20 | run 05 |
| Coverage of lines and branches | 90% | passed | run 05 |
| Clock insertion, IR drop, hold at FF, DRC, LVS | requirements' targets | not measured yet | |

`ENTRIES_PER_SOURCE` stays at 16, the largest accepted value, because the bank
is under its 22,000-cell estimate at 16. The front end and the top are over
their estimates: their storage is set by the credit pools that the sustained
throughput needs (Interlaken-WPQ specification, section 4), and the counts are
reported as measured.

### Open

- `wpq_top:mutants:all` (in `signoff/pending`): 25 of 30 caught. The five
  survivors change no port output, and the command skipped its equivalence
  analysis at this design size (testbench description, section 7).
- Clock trees, routing, views from routed partitions, GDS and the full
  `signoff run` at every level and mode. The bank has had a first clock
  tree and global route (run 08): +9.3 ps setup at SS and -2.7 ps hold at
  FF, with its insertion (about 415 ps against 280) and the macro clock-pin
  slew (82.5 ps against 60) over their budgets. The scan-shift simulation
  (`make scan-shift`, all 12 chains pass on the placed netlists) and the
  four-state reset simulation (`make reset-xsim`, passes) exist, but
  `make signoff` does not yet run them.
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
| `make pictures` | `build/LEVEL/layout.png` |
| `make model` | the two Murphi models with rumur |

The project needs these installed tools: `signoff` (the sign-off command,
1.6d), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Python 3 with
pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
`rumur` for `make model`. Only `signoff run` decides sign-off.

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
