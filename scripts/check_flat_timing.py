#!/usr/bin/env python3
"""Flat timing of gopak_chip with the gopak_core netlist inside, in every mode at the slow and fast corners."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SIGNOFF = PROJECT / "build" / "signoff"
MODES = ["func", "shift", "mbist"]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
FLOW_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
SRAM_MACROS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# Corner name, standard cells, pads, memories
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

SESSION = """
{liberty_reads}
read_verilog {core_netlist}
read_verilog {chip_netlist}
link_design gopak_chip
cd {project}
source constraints/gopak_chip.{mode}.sdc

# Exceptions inside the core
# The chip's constraints time u_core by its Liberty view, which holds neither
# the SPI clock mux nor the paths between clk and spi_sck. We add them as the
# core's own constraints have them.
if {{"{mode}" ne "shift"}} {{
  set_disable_timing -from A1 -to X [get_cells u_core/u_clock_ctrl.u_spi_mux.u_cell]
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
  set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
}}

{clock_mode}
{spef_reads}

report_parasitic_annotation
puts "CHECK_SETUP"
check_setup
puts "END_CHECK_SETUP"
foreach delay {{max min}} {{
  report_worst_slack -$delay -digits 3
  report_tns -$delay -digits 3
}}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
"""


def libraries(corner):
    names = CORNERS[corner]
    paths = [KIT / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{names[1]}.lib",
             KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{names[2]}.lib"]
    return paths + [FLOW_LIB / f"{macro}_{names[3]}.lib" for macro in SRAM_MACROS]


def session(mode, corner, args, work):
    spef = {level: getattr(args, f"{level}_spef_{corner}").absolute() for level in ("core", "chip")}
    spef_reads = [f"read_spef -path u_core {spef['core']}", f"read_spef {spef['chip']}"]
    tcl = work / f"{mode}_{corner}.tcl"
    tcl.write_text(SESSION.format(
        liberty_reads="\n".join(f"read_liberty {path}" for path in libraries(corner)),
        core_netlist=args.core_netlist.absolute(), chip_netlist=args.chip_netlist.absolute(), project=PROJECT,
        mode=mode, spef_reads="\n".join(spef_reads),
        clock_mode="" if args.ideal_clocks else "set_propagated_clock [all_clocks]"))
    log = work / f"{mode}_{corner}.log"
    with open(log, "w") as stream:
        code = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(tcl)], cwd=work,
                              stdout=stream, stderr=subprocess.STDOUT).returncode
    return mode, corner, code, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-netlist", type=Path, default=SIGNOFF / "gopak_chip" / "layout" / "final.v")
    parser.add_argument("--core-netlist", type=Path, default=SIGNOFF / "gopak_core" / "layout" / "final.v")
    for corner, names in CORNERS.items():
        for level in ("chip", "core"):
            parser.add_argument(f"--{level}-spef-{corner}", type=Path,
                                default=SIGNOFF / f"gopak_{level}" / "parasitics" / f"{names[0]}.spef")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="before the clock tree is built: a figure only, so the check fails whatever the slack")
    parser.add_argument("--work", type=Path, default=PROJECT / "build" / "own_checks" / "flat")
    args = parser.parse_args()

    # Inputs
    inputs = [("chip netlist", args.chip_netlist), ("core netlist", args.core_netlist)]
    for corner in CORNERS:
        inputs += [(f"chip parasitics, {corner}", getattr(args, f"chip_spef_{corner}")),
                   (f"core parasitics, {corner}", getattr(args, f"core_spef_{corner}"))]
    inputs += [(f"constraints, {mode}", PROJECT / "constraints" / f"gopak_chip.{mode}.sdc") for mode in args.modes]
    inputs += [(f"library, {corner}", path) for corner in CORNERS for path in libraries(corner)]
    for what, path in inputs:
        print(f"{what}: {path}")
    missing = [f"{what} {path}" for what, path in inputs if not Path(path).is_file()]
    for item in missing:
        print(f"FAIL  missing input: {item}")
    if missing:
        return 1
    if args.ideal_clocks:
        print("note: ideal clocks, so these figures are no sign-off result and the check fails")

    work = args.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    jobs = [(mode, corner) for mode in args.modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda job: session(*job, args, work), jobs))

    failures = 0
    for mode, corner, code, log in results:
        text = log.read_text()
        worst = dict(re.findall(r"^worst slack (max|min) (\S+)$", text, re.MULTILINE))
        total = dict(re.findall(r"^tns (max|min) (\S+)$", text, re.MULTILINE))
        setup_check = re.search(r"^CHECK_SETUP\n(.*?)^END_CHECK_SETUP", text, re.MULTILINE | re.DOTALL)
        if code != 0 or len(worst) != 2 or len(total) != 2 or setup_check is None:
            failures += 1
            print(f"FAIL  {mode} {corner}: OpenSTA stopped ({code}) or gave no slack, see {log}")
            continue

        for delay, check in (("max", "setup"), ("min", "hold")):
            if worst[delay] == "INF":
                failures += 1
                print(f"FAIL  {check} {mode} {corner}: no constrained path")
                continue
            wns = min(0.0, float(worst[delay]))
            passed = wns >= 0.0
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'}  {check} {mode} {corner}: worst slack {float(worst[delay]):.3f} ns, "
                  f"WNS {wns:.3f} ns, TNS {float(total[delay]):.3f} ns")

        # Every driver annotated and nothing unclocked or unconstrained
        problems = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.MULTILINE)
        problems = [f"{count} {kind} drivers" for count, kind in problems if int(count) > 0]
        problems += [line.removeprefix("Warning: ") for line in setup_check.group(1).splitlines() if line.strip()]
        problems += re.findall(r"^Error: .*$", text, re.MULTILINE)
        if problems:
            failures += 1
            print(f"FAIL  {mode} {corner}: {'; '.join(problems[:4])} (see {log})")
    return 1 if failures or args.ideal_clocks else 0


if __name__ == "__main__":
    sys.exit(main())
