# Gopak-KWS

Gopak-KWS is an always-on keyword-spotting chip with speaker verification in
IHP SG13G2 at 100 MHz. It listens to one I2S microphone, computes 32
log-energy features every 10 ms, runs a small detector network after every
frame and, on a trigger, a larger verifier network whose 64-entry embedding is
scored by cosine against enrolled voiceprints. An accepted speaker raises
`wake` to the application processor, which reads the last 512 ms of audio back
over SPI. The core partition `gopak_core` holds all logic, eight int8
multiply-accumulate lanes and ten SRAM macros; `gopak_chip` puts it inside a
ring of 52 pads.

![placed core](runs/gopak_core_place.png)

## Status

Not signed off. The RTL, the reference model, the testbench, the constraints
by mode and the core flow through detailed placement are in place, and the
placed core meets the 10 ns clock at the slow corner. A first routed core exists (detailed
routing clean, reset recovery 0.61 ns short), and the chip flow reaches a
filled GDS on the core's floorplan abstract; no full sign-off run has been
made at either level yet. Open items stand in
`signoff/pending`.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 | +0.863 ns setup after placement (estimated parasitics); first routed core -0.607 ns setup (3 endpoints, reset recovery) and +0.001 ns hold in the flow's own report, not sign-off | `place_rtl9`, `route1` |
| size at first synthesis | about 31,000 cells, LANES 8 or 16 nearest | 47,535 logic cells at 8 lanes, 54,332 at 16, so LANES = 8 | `first_synthesis` |
| verification time | at most 1.6 M cycles at 16 lanes | 141,826 cycles at 8 lanes (70,913 scaled to 16) | `test=workload` |
| dense lane occupancy | at least 15/16 (93.75%) | 99.441% | `test=workload` |
| utilization, square core | 52% | 51.96%, 2354.88 x 2354.94 um | `place_rtl9` |
| scan | 8 chains at 25 MHz | 8 chains of 855 to 856 flops, shift simulation passes on the placed and clock-tree netlists | `runs/scan.rst` |
| testbench | self-checking, every run passes | 9 runs pass on the RTL in 50 s; coverage 98.3% of lines and 97.4% of branches; mutants 26 of 30 and 17 of 20 caught | `me_mut2` (signoff `--only lock,design,bench,mutants,coverage`, commit 92708fc) |
| MBIST | all ten SRAMs, fails on a faulted memory | passes on the RTL; fails as it should with a stuck bit in each macro type | `make check-mbist` |
| no control output unknown after reset | four-state simulation | passes on the RTL | `make check-xprop` |
| clock insertion, skew | 3.5 ns, 0.7 ns | 2.76 ns in the core and 0.52 ns skew at the slow corner on global-route estimates; routed figures not measured | `runs/clock_tree.rst` |
| SPI budgets, port timing | MOSI/CS 16 ns in, MISO 20 ns out | constraints pass the early sign-off; not timed on a layout | early sign-off |
| listening / verifying power | at most 15% | not measured | |
| IR drop at 1.25x verification load | 2% per rail | not measured | |
| spare cells, decap | 1% within 250 um; half the filler area | decap 55% of the filler area in a trial route; spares not measured | `runs/clock_tree.rst` |
| DRC, LVS of the merged GDS | clean | not run on a routed core; the chip flow reaches a filled GDS on the core's floorplan abstract | `chip_abstract` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with interface, unit interfaces, floorplan, constraints, scan, back end, model), design review, verification plan, chip floorplan |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `model/` | bit-exact Python reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tests/` | small benches of the project's own checks |
| `tb/` | the chip-level self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's floorplan, power grid, scan, clock tree, routing and chip scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | run table (`runs/runs.csv`) and run records |

## Tools

The build needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with slang, OpenROAD, KLayout, Verilator, Icarus Verilog,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Commands

Test (CI runs exactly this on a clean clone; about 20 minutes):

    make ci

It runs the model's tests, the testbench at both levels and the mutants at
the chip level (`signoff --only lock,design,bench,mutants`), the core flow through detailed
placement with its floorplan check, the chip's synthesis, and the early
sign-off of both levels.

Other targets: `make synth`, `make floorplan`, `make place` (core flow,
outputs in `build/gopak_core/`), `make chip` (chip flow), `make vectors`,
`make check-xprop`, `make check-mbist`, `make own-checks`.
