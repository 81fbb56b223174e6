#!/usr/bin/env python3
# Tools, kit files and Python modules that make signoff uses, checked before its first stage
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

COMMANDS = ["make", "nice", "sed", "awk", "git", "openroad", "sta", "yosys", "klayout",
            "verilator", "iverilog", "vvp", "signoff"]

# module: what needs it
MODULES = {
    "pytest": "the flat-timing check's own tests",
    "tomllib": "the IR-drop sum, pad list and hand-off scripts",
    "klayout.db": "the strict antenna check's own tests",
}

KLAYOUT_MODULES = {
    "klayout.db": "the chip's GDS merge, fill and TopMetal2 spacing check",
}


def module_missing(python, module):
    result = subprocess.run([python, "-c", f"import {module}"], capture_output=True, text=True)
    if result.returncode == 0:
        return None
    lines = (result.stderr.strip() or result.stdout.strip() or f"exit {result.returncode}").splitlines()
    return lines[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--python", default=sys.executable, help="Python of the project's scripts")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE") or "python3",
                        help="Python with the klayout module")
    args = parser.parse_args()

    missing = []

    # commands on PATH
    for command in COMMANDS:
        if shutil.which(command) is None:
            missing.append(f"command {command}: not on PATH")

    # Yosys must have slang built in, since the flow reads SystemVerilog with it
    if shutil.which("yosys"):
        result = subprocess.run(["yosys", "-q", "-p", "help read_slang"], capture_output=True, text=True,
                                env={**os.environ, "TMPDIR": "/tmp"})
        if result.returncode != 0:
            missing.append("yosys: no read_slang command")

    # Python modules
    for python, modules in ((args.python, MODULES), (args.klayout_python, KLAYOUT_MODULES)):
        if shutil.which(python) is None:
            missing.append(f"python {python}: not found")
            continue
        for module, user in modules.items():
            error = module_missing(python, module)
            if error:
                missing.append(f"module {module} in {python} ({user}): {error}")

    # flow and kit
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = os.environ.get("PDK_ROOT")
    paths = [flow_home / "Makefile", flow_home / "platforms/ihp-sg13g2/config.mk"]
    if pdk_root is None:
        missing.append("PDK_ROOT: not set")
    else:
        kit = Path(pdk_root) / "ihp-sg13g2"
        paths += [kit / "libs.ref/sg13g2_stdcell/lib", kit / "libs.ref/sg13g2_sram/lib",
                  kit / "libs.ref/sg13g2_io/lib", kit / "libs.tech/klayout/tech/scripts/sealring.py",
                  kit / "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"]
    for path in paths:
        if not path.exists():
            missing.append(f"file {path}: missing")

    for line in missing:
        print(f"TOOLS MISSING {line}")
    if missing:
        print(f"TOOLS FAIL: {len(missing)} missing")
        return 1
    print(f"TOOLS PASS: {len(COMMANDS)} commands, {len(MODULES) + len(KLAYOUT_MODULES)} modules, {len(paths)} kit and flow paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
