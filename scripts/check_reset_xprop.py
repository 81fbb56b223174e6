#!/usr/bin/env python3
"""Four-state reset check of gopak_chip in Icarus Verilog."""
import argparse
import sys
import time
from pathlib import Path

import icarus

BENCH = [icarus.PROJECT / "tests" / "spi_host.sv", icarus.PROJECT / "tests" / "reset_xprop_tb.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], metavar="FILE",
                        help="netlist whose modules replace the RTL of the same name (repeatable)")
    parser.add_argument("--rtl", default=icarus.PROJECT / "rtl" / "files.f", metavar="FILELIST",
                        help="RTL file list, paths relative to the project")
    parser.add_argument("--work", default=icarus.PROJECT / "build" / "checks" / "reset_xprop",
                        metavar="DIR")
    args = parser.parse_args()

    start = time.monotonic()
    sources = icarus.design_sources(args.rtl, args.netlist) + icarus.kit_models() + BENCH
    work = Path(args.work).absolute()
    image = work / "reset_xprop.vvp"
    icarus.build("reset_xprop_tb", sources, image)
    code, output = icarus.simulate(image, work / "reset_xprop.log")

    # the bench's verdict, its failures and its STATUS read
    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    for line in lines:
        if line.startswith(("FAIL", "STATUS", "XPROP")):
            print(line)

    passed = code == 0 and not failures and any(line.startswith("XPROP PASS") for line in lines)
    print(f"reset X check {'passed' if passed else 'FAILED'} in {time.monotonic() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
