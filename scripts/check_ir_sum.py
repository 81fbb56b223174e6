#!/usr/bin/env python3
"""Static IR drop of gopak_core and gopak_chip added per rail, at 1.25 times the verification load."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LOAD_SCALE = 1.25
LIMIT_PCT = 2.0

# Share of the 1.6% at the verification load that each level's own limit holds
LEVELS = {
    "gopak_core": 1.0,
    "gopak_chip": 0.6,
}

VERIFY_WINDOW = ("verify_start_ns", "verify_end_ns")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def power_window(level):
    """The window of the level's [power] table, from its sign-off configuration."""
    config = PROJECT / "signoff" / f"{level}.toml"
    if not config.is_file():
        fail(f"missing input: {config}")
    power = tomllib.loads(config.read_text()).get("power", {})
    return power.get("from_ns"), power.get("to_ns")


def rail_drops(level, path):
    """Drop in percent of the supply on each net, from the ir check of one level's report."""
    if not path.is_file():
        fail(f"missing input: {level} report {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        fail(f"{path} is the report of {report.get('name')!r}, not {level}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        fail(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'nothing'})")

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not value:
            fail(f"{level} {name}: no drop was measured ({item.get('status')}: {item.get('text')})")
        drops[name.removeprefix("drop/")] = float(value.group(1))
    if not drops:
        fail(f"{path}: the ir check ({ir.get('status')}) gives no drop for any net; notes: {'; '.join(ir.get('notes', []))}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core-report", type=Path, default=PROJECT / "build" / "signoff" / "gopak_core" / "report.json")
    parser.add_argument("--chip-report", type=Path, default=PROJECT / "build" / "signoff" / "gopak_chip" / "report.json")
    args = parser.parse_args()

    reports = {"gopak_core": args.core_report, "gopak_chip": args.chip_report}
    for level, path in reports.items():
        print(f"{level} report: {path}")

    # Each level's drop must come from the verification window.
    for level in LEVELS:
        window = power_window(level)
        if window != VERIFY_WINDOW:
            fail(f"{level} takes its power from {window[0]} to {window[1]}, not the verification window")

    drops = {level: rail_drops(level, path) for level, path in reports.items()}
    core_rails = sorted(drops["gopak_core"])
    missing = [rail for rail in core_rails if rail not in drops["gopak_chip"]]
    if missing:
        fail(f"the chip report gives no drop for {', '.join(missing)}, which the core report has")

    failures = 0
    for rail in core_rails:
        parts = {level: drops[level][rail] for level in LEVELS}
        for level, share in LEVELS.items():
            print(f"      {rail} {level}: {parts[level]:.3f}% at the verification load (level limit {share:.1f}%)")
        total = LOAD_SCALE * sum(parts.values())
        passed = total <= LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {rail}: {LOAD_SCALE} x ({parts['gopak_core']:.3f} + "
              f"{parts['gopak_chip']:.3f}) = {total:.3f}% (at most {LIMIT_PCT:.1f}%)")
    others = sorted(set(drops["gopak_chip"]) - set(core_rails))
    if others:
        print(f"      chip nets without a core rail, not summed: {', '.join(others)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
