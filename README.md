# Gopak-KWS

Gopak-KWS is an always-on keyword-spotting chip with speaker verification in
IHP SG13G2 at 100 MHz. It listens to one I2S microphone, computes 32 log-energy
features every 10 ms, runs a small detector network after every frame and, on
a trigger, a larger verifier network whose 64-entry embedding is scored by
cosine against enrolled voiceprints. An accepted speaker raises `wake` to the
application processor, which reads the last 512 ms of audio back over SPI.
The core partition `gopak_core` holds all logic, 16 int8 multiply-accumulate
lanes and ten SRAM macros; `gopak_chip` puts it inside a ring of 52 pads.

![placed core](runs/gopak_core_place.png)

## Status

Not signed off. The RTL, the reference model, the testbench, the constraints
by mode and the core flow through placement exist; routing, the chip's GDS and
the full sign-off runs have not been made yet. The table below gives each
target with the run that measured it.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 10 ns | not measured yet | |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with the interface, units, floorplan and constraints), design review, model, verification |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tb/` | the chip-level self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's floorplan, power grid and placement scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and records |

## Tools

The build needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with slang, OpenROAD, Verilator, Python 3 with pytest, and
the `signoff` command, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

## Commands

Test (CI runs exactly this on a clean clone):

    make ci

Other targets: `make synth`, `make floorplan`, `make place` (core flow,
outputs in `build/gopak_core/`), `make vectors` (regenerates `tests/cases/`).
