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

Not signed off. The RTL is frozen (see the specification, section "RTL
freeze"). Both levels have been taken to GDS from the committed files: the
core `gopak_core` through `make core`, the chip `gopak_chip` through `make
chip` on the core's views and GDS. The core's sign-off run ends OPEN: 27
checks pass, DRC and LVS among them, and the open items are hold, 0.015 ns
short on one scan input, and Liberty's slew or capacitance limit on 10 pins. The chip's run on the same
core ends OPEN as well: timing in every mode, LVS, IR, gate-level simulation
and the bench pass, and one Metal2 density window, the capacitance of the
`spi_miso` pad and the core's open verdict stay open. Every miss stands in `signoff/pending` with its figure, and
the own checks that miss are listed below.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 | setup +0.064 ns, hold -0.015 ns at the fast corner on 1 endpoint (sign-off, extracted); the ECO variant meets hold with +0.022 ns | `gopak_core` in `runs/signoff.csv`, `route_rtl10`, `eco_rtl10` |
| Liberty slew, capacitance, fanout | within limits | 4 slew and 3 capacitance misses at the slow corner (worst 3.20 ns against 2.51, 307 fF against 300), 2 SRAM inputs over their slew limit at typical and fast | `gopak_core` |
| size at first synthesis | about 31,000 cells, LANES 8 or 16 nearest | 47,535 logic cells at 8 lanes, 54,332 at 16, so LANES = 8 | `first_synthesis` |
| verification time | at most 1.6 M cycles at 16 lanes | 141,826 cycles at 8 lanes (70,913 scaled to 16) | `gopak_core` (`test=workload`) |
| dense lane occupancy | at least 15/16 (93.75%) | 99.441% | `gopak_core` (`test=workload`) |
| utilization, square core | 52% | 52.12% placed, 53.5% routed; rows 2354.88 x 2354.94 um in a 2377.62 um square | `place_rtl10`, `gopak_core` |
| scan | 8 chains at 25 MHz, shift through every chain of the final netlist | 8 chains of 724 flops, 4 lockup latches; shift simulation passes on the routed netlist | `make check-scan-final` on `route_rtl10` |
| testbench, coverage, mutants | self-checking; 90% of lines and branches | 9 runs pass on RTL and on the synthesized and routed netlists from four starts; 98.26% of lines, 97.44% of branches; mutants 26 of 30 and 18 of 20 caught | `gopak_core` |
| clock insertion, skew | 3.5 ns, 0.7 ns, flat from the `clk` pad | 3.20 ns from the pad and 0.740 ns skew at the slow corner (miss), 1.61 ns and 0.442 ns at the fast corner | `make check-clock-tree` on `route_rtl10` |
| SPI budgets, port timing | MOSI/CS 16 ns in, MISO 20 ns out | met at the chip in every mode and corner (sign-off slack); the `spi_miso` pad sees 10.25 pF against its tables' 10 pF | `gopak_chip` |
| listening / verifying power | at most 15% | 16.82% on the routed netlist, 7.94 of 47.22 mW (miss); clock gates inferred in synthesis gave 4.49% on a synthesized netlist in a probe | `make check-power-ratio` (`runs/own_checks_final.rst`), `runs/clock_gating_probe.rst` |
| IR drop at 1.25x verification load | 2% per rail, both levels summed | 1.25 x (0.113 + 0.231) = 0.430% on VDD, 1.25 x (0.077 + 0.402) = 0.599% on VSS, at 57.14 mW | `make check-ir-sum` on `gopak_core`, `gopak_chip` |
| spare cells, decap | 1% within 250 um; half the filler area | 1.19% in 52 clusters, farthest row point 227 um; decap 55.1% of the filler area | `make check-cells` on `route_rtl10` |
| DRC, LVS | clean, no waiver | core: 0 DRC markers (862 rules), LVS 12 of 12; chip: LVS 26 of 26, DRC one Metal2 density window (M2Fil.h) under 25% | `gopak_core`, `gopak_chip` |
| MBIST | all ten SRAMs, fails on a faulted memory | passes on the final netlists; reports exactly the faulted macros with a stuck bit in each macro type | `make check-mbist-final` (`runs/own_checks_final.rst`) |
| no control output unknown after reset | four-state simulation | passes on the final netlists of both levels | `make check-xprop-final` |
| flat timing across the hierarchy | every mode, slow and fast | hold met; setup -0.117 ns at the slow corner with 900 core drivers unannotated in the flat session (miss, figure not trusted) | `make check-flat-timing` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | passes on the chip GDS | `make chip_check_tm2` |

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

It runs the model's tests, the testbench at both levels with the mutants and
coverage at the chip level (`signoff --only lock,design,bench,mutants,coverage`),
the core flow through detailed placement with its floorplan check, the chip's
synthesis, and the early sign-off of both levels.

Release (every level from the committed files to GDS, both sign-off runs
recorded in `runs/signoff.csv`, then the project's own checks; several hours):

    make signoff

Stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`
and `views` build the core in `build/gopak_core/` (`make core` runs them in
order, each from the database of the one before); `make chip` builds the chip
in `build/gopak_chip/` on the core's views and GDS. The hand-off views are
`build/gopak_core/final.{odb,gds,v,spef,sdc}`, the Liberty and LEF views in
`build/gopak_core/views/`, and `build/gopak_chip/final.gds`. The own checks
run one by one as `make check-scan-final`, `check-clock-tree`, `check-cells`,
`check-flat-timing`, `check-power-ratio`, `check-ir-sum`,
`check-floorplan-final`, `check-xprop-final`, `check-mbist-final` and
`chip_check_tm2`, or all with `make own-checks`.
