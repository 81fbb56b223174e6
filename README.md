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

![routed chip](runs/gopak_chip_route.png)

The picture shows the routed chip of run `release_1_4` (pads, core ring,
TopMetal2 straps and the partition), written by `make chip_image`.

## Status

Release 1.4 is commit 52a330f. Main's flow has changed since (the diodes
at the SRAM edges and the route stage's repair rounds; its RTL and
constraints have not, and its Makefile adds only the strict antenna
check), so the release's figures are not main's. One `make
signoff` of that commit, on a clean
clone with an empty `build/` (run `release_1_4`, run record "Release 1.4:
one make signoff of main's flow with the SRAM slew bound"), built both
levels to GDS and gave `SIGNOFF PASS gopak_core` and `SIGNOFF PASS
gopak_chip`, recorded in `runs/signoff.csv`, and every own check passed
inside it, the clock tree included (skew 0.339 ns from the pad at the slow
corner). Its log ends without an error from make; the exit status was not
captured. In the clone sign-off found no locked limits to compare with, so both
runs gave `lock` as not applicable; `signoff run --only lock` on the same
limit files, where it found them, passed at both levels. The release bars (`make release-runs`) were not applied to
this build. `make handoff` of 52a330f refused the build, since its order
rule predates the chip's build beside the core's sign-off run; with
`scripts/handoff.py` of commit f5ba698 it gathered the hand-off from that
build (3,401 files). The table gives the figures of `release_1_4`.

Antennas at the SRAM edges are open, and main's flow has no finished
layout: the last layout that finished is release 1.4's (commit 52a330f).
It has no diodes at the SRAMs' pins and breaks the kit's antenna rule. In
the core GDS of a clean `make signoff` of commit 9f5f049, which has
release 1.4's build inputs, the strict antenna check found the net of
`u_array.u_act_mem.u_a1.u_macro/A_BIST_ADDR[4]` at a cumulative ratio of
234 on Metal4 against 200; that GDS is not in this build, and the check was
not run again here. The chip level of release 1.4 has not been measured.
Sign-off's antenna check passed both levels, since it cannot see such a
fault (the row `check-antenna` in `signoff/pending`, whose reason starts
with 'tool:'); the project's strict check on the GDS
(`make check-antenna-core`, `make check-antenna-chip`) stands in for it.
Release 1.4 is therefore not signed off for antennas.

Main's flow puts an antenna diode beside every SRAM input and every gate
that an SRAM output drives (`flow/macro_diodes.tcl`, described in the
back-end document, section "Routing"), and `make signoff` runs the strict
check on both levels' GDS. One `make signoff` of commit 9d67b20 (run
`signoff_diodes`, run record "Main's flow with the diodes at the SRAM
edges: one make signoff") passed the stages up to global routing and was
stopped by hand in the route stage's first repair round, 3 hours into the
stage: each detailed route took about 25 minutes at 12 threads, and that
round had routed the core four times, once for its repair and once for
each antenna pass. Since commit 2af6f6e the route stage routes once a
round, with the antennas of the last routing repaired at the start of the
next round, and since commit 2264ce5 the SRAM pins are checked for a
diode again after each round's legalization. Runs `one_route_round` and
`one_route_round_b` (run record "One routing a round") ran that stage on
the global-routed core of `signoff_diodes`, stage by stage and not in a
`make signoff`: the first, stopped in round 3, showed SRAM pins losing
their diode in each round's legalization (277 and 87 at the judgements
before rounds 2 and 3); in the second, which checks them again after
legalization, 9 were left before round 2, but 105 electrical misses
stood there against 37, 75 of them nets that only the late diodes took
over the fanout limit of 8. Since commit fd2da34 the check on the legal
placement splits such nets and legalizes again; in run
`one_route_round_c` its three passes in round 1 added 149, 38 and 4 diodes
without fault, and round 1 was routing when this was written. No
`make signoff` of it has run, so no GDS of main's flow has been measured by
the strict check, and neither level has a sign-off run on it.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 | setup +0.285 ns (slow corner, `shift`; +0.480 ns in `func` and `mbist`), hold +0.022 ns (fast corner) over 58,996 endpoints in every mode | `gopak_core` in `runs/signoff.csv` |
| Liberty slew, capacitance, fanout | within limits | every pin within its limits at every corner (28 of 28 items at each level) | `gopak_core`, `gopak_chip` |
| size at first synthesis | about 31,000 cells, LANES 8 or 16 nearest | 47,535 logic cells at 8 lanes, 54,332 at 16, so LANES = 8 | `first_synthesis` |
| verification time | at most 1.6 M cycles at 16 lanes | 141,826 cycles at 8 lanes (70,913 scaled to 16) | `gopak_core` (`test=workload`) |
| dense lane occupancy | at least 15/16 (93.75%) | 99.441% | `gopak_core` (`test=workload`) |
| utilization, square core | 52% | 53.70% routed; rows 2354.88 x 2354.94 um in a 2377.62 um square | `make check-floorplan-final` on `release_1_4` |
| scan | 8 chains at 25 MHz, shift through every chain of the final netlist | 8 chains of 724 flops (5,792 of 5,792 scan flops), 4 lockup latches; shift simulation passes through every chain of the routed netlist (1,512 cycles at 40 ns) | `make check-scan-final` on `release_1_4` |
| testbench, coverage, mutants | self-checking; 90% of lines and branches | 11 runs pass on RTL and on the synthesized and routed netlists from four starts (gatesim 22 of 22); 98.27% of lines, 97.45% of branches; mutants 26 of 30 and 18 of 20 caught in the core's draw and in the chip's | `gopak_core`, `gopak_chip` |
| clock insertion, skew | 3.5 ns, 0.7 ns, flat from the `clk` pad | 2.866 ns and 0.339 ns at the slow corner, 1.369 ns and 0.178 ns at the fast corner, in every mode | `make check-clock-tree` on `release_1_4` |
| SPI budgets, port timing | MOSI/CS 16 ns in, MISO 20 ns out | met at the chip in every mode and corner (setup +0.854 ns, hold +0.376 ns over all chip paths); `shift` is timed through the core's shift views at the chip's own shift corners; MISO slack 12.92 ns at the slow corner with the pad at 9.75 pF | `gopak_chip`; `h3_timing` (`runs/pad_loads.rst`) |
| listening / verifying power | at most 15% | 9.76% on the routed netlist, 4.35 of 44.54 mW of standard-cell power | `make check-power-ratio` on `release_1_4` |
| IR drop at 1.25x verification load | 2% per rail, both levels summed | 1.25 x (0.098 + 0.221) = 0.398% on VDD, 1.25 x (0.080 + 0.386) = 0.584% on VSS, at 54.93 mW | `make check-ir-sum` on `gopak_core`, `gopak_chip` of `release_1_4` |
| spare cells, decap | 1% within 250 um; half the filler area | 1.13% in 53 clusters, farthest row point 222.4 um; decap 55.2% of the filler area | `make check-cells` on `release_1_4` |
| DRC, LVS | clean, no waiver | core: 0 DRC markers, LVS 12 of 12; chip: 0 DRC markers, LVS 26 of 26 | `gopak_core`, `gopak_chip` |
| antennas, SRAMs' own metal and gates included | cumulative metal over gate area at most 200, a diode or driver counted only from the layer that joins it | core: 234 on Metal4 at `u_array.u_act_mem.u_a1.u_macro/A_BIST_ADDR[4]` (open, see above); chip: not measured | strict check on the core GDS of a clean `make signoff` of 9f5f049 (release 1.4's build inputs); no layout of main's flow has finished |
| MBIST | all ten SRAMs, fails on a faulted memory | passes on the kit's models and with a stuck bit in each SRAM size, each reported on exactly its macros | `make check-mbist-final` on `release_1_4` |
| no control output unknown after reset | four-state simulation | passes on the final netlists of both levels | `make check-xprop-final` on `release_1_4` |
| flat timing across the hierarchy | every mode, slow and fast | passes in every mode: setup +0.501 ns at the slow corner, hold +0.059 ns at the fast corner | `make check-flat-timing` on `release_1_4` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | passes on the chip GDS (closest pair 5.000 um apart over 1005.4 um) | `make chip_check_tm2` on `release_1_4` |

CI on a clean clone (`.ci/run`) passed at commit 9d67b20 in 39 minutes on three cores with an empty HOME, beside the first 39 minutes of run `signoff_diodes` on the other twelve. The later commits change the route stage (`flow/detail_route.tcl`, `flow/repair_procs.tcl` and the route settings in `flow/backend.mk`), which CI does not run, and documents.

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
Python 3 with pytest and KLayout's Python module, and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off. Sign-off's antenna check cannot see a fault on a net into or
out of an SRAM (the metal and gates inside the macro, and a driver or
diode that only a higher metal joins); `signoff/pending` lists it under
`check-antenna` with a reason that starts with 'tool:', and the project's
own check `scripts/check_antenna_gds.py` stands in on each level's GDS.

## Commands

Test (CI runs exactly this on a clean clone; about 20 minutes):

    make ci

It runs the model's tests, the strict antenna check's test on drawn nets,
the testbench at both levels with the mutants and
coverage at the chip level (`signoff --only lock,design,bench,mutants,coverage`),
the core flow through detailed placement with its floorplan check, the chip's
synthesis, and the early sign-off of both levels.

Release (every level from the committed files to GDS, both sign-off runs
recorded in `runs/signoff.csv`, and the project's own checks), then, with
that record committed, both levels with the release bars on the same build
(about two hours), and the hand-off:

    make signoff
    make release-runs
    make handoff

`make signoff` first runs `make tools`, which installs pytest and then
checks every command, Python module and kit or flow path that the release
uses (`scripts/check_tools.py`), so that a missing one stops it before the
first stage. After `make core`, the core's sign-off run goes beside the
chip's build and the own checks that read only the final databases and
GDS; the
chip's sign-off run, which reached 45 GB, goes alone after the checks on
the core's run, and the checks on both runs come last. It took 4 hours and
35 minutes in run `release_1_4`, whose route stage took 136 minutes.

Stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `final` and
`views` build the core in `build/gopak_core/` (`make core` runs them in
order, each from the database of the one before). `make eco` runs the ECO
stage on the final core (flow/eco.tcl). It is outside `make core`, `make
signoff` and CI, since the layout needs no ECO; it last ran at commit
13ce63a (run `eco_rtl11`, which missed hold after routing, run record "Core
with clock gates from synthesis"). `make chip` builds the chip
in `build/gopak_chip/` on the core's views and GDS. The hand-off views are
`build/gopak_core/final.{odb,gds,v,spef,sdc}`, the Liberty and LEF views in
`build/gopak_core/views/`, and `build/gopak_chip/final.gds`. The own checks
run one by one as `make check-scan-final`, `check-clock-tree`, `check-cells`,
`check-flat-timing`, `check-power-ratio`, `check-ir-sum`,
`check-floorplan-final`, `check-xprop-final`, `check-mbist-final`,
`chip_check_tm2`, `check-antenna-core` and `check-antenna-chip`, or all
with `make own-checks`. `make handoff` gathers the
hand-off (GDS, netlists, LEF, Liberty, SPEF, SDC, pad list and both sign-off
reports, with a manifest) from the last `make signoff` into `build/handoff/`,
and fails where a file is missing or is not the one that sign-off judged.
`make pad_list` writes the pad list of the integration notes from the pad
ring's source.
