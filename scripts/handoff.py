#!/usr/bin/env python3
"""Hand-off of gopak_chip from one make signoff run, with its manifest."""
import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import pad_list

PROJECT = Path(__file__).resolve().parent.parent
LEVELS = ("gopak_core", "gopak_chip")
SIGNOFF_STAGE = "signoff-runs"


def git(*args):
    result = subprocess.run(["git", "-C", str(PROJECT), *args], capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.decode().strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class Handoff:
    def __init__(self, project, build, out):
        self.project = project
        self.build = build
        self.out = out
        self.faults = []
        self.items = []
        self.run_commits = {}
        history = git("log", "--first-parent", "--format=%ct %h", "HEAD").decode().split("\n")
        self.history = sorted((int(time), commit) for time, commit in
                              (line.split() for line in history if line.strip()))

    def fault(self, message):
        self.faults.append(message)

    def path(self, relative):
        """A project path, with build/ taken from the build folder in use."""
        if relative.startswith("build/"):
            return self.build / relative.removeprefix("build/")
        return self.project / relative

    def commit_at(self, time):
        """The commit that was checked out at a time: the newest one committed by then."""
        found = [commit for commit_time, commit in self.history if commit_time <= time]
        return found[-1] if found else None

    def add(self, destination, relative, stage, commit=None, level=None):
        self.items.append({"destination": destination, "relative": relative, "stage": stage,
                           "commit": commit, "level": level})

    # What the hand-off holds

    def gather(self):
        makefile = (self.project / "Makefile").read_text()
        view_corners = re.search(r"^VIEW_CORNERS\s*=\s*(.+)$", makefile, flags=re.M)
        view_modes = re.search(r"^VIEW_MODES\s*=\s*(.+)$", makefile, flags=re.M)
        if not (view_corners and view_modes):
            self.fault("Makefile: VIEW_CORNERS or VIEW_MODES not found")
            return
        configs = {}
        for level in LEVELS:
            configs[level] = tomllib.loads((self.project / "signoff" / f"{level}.toml").read_text())

        core_stage = "final"
        eco_netlist = self.build / "gopak_core/results/ihp-sg13g2/gopak_core/eco/6_final.v"
        core_netlist = self.build / "gopak_core/final.v"
        if eco_netlist.is_file() and core_netlist.is_file() and sha256(eco_netlist) == sha256(core_netlist):
            core_stage = "eco"

        self.add("gds/gopak_chip.gds", "build/gopak_chip/final.gds", "chip_gds")
        self.add("netlist/gopak_chip.v", "build/gopak_chip/final.v", "chip_route")
        self.add("netlist/gopak_core.v", "build/gopak_core/final.v", core_stage)
        self.add("lef/gopak_core.lef", "build/gopak_core/views/gopak_core.lef", "views")
        for mode in view_modes.group(1).split():
            for corner in view_corners.group(1).split():
                name = f"gopak_core_{corner}.lib" if mode == "func" else f"gopak_core_{mode}_{corner}.lib"
                self.add(f"lib/{name}", f"build/gopak_core/views/{name}", "views")
        for level in LEVELS:
            # the chip's shift corners repeat the locked corners' extraction
            for corner in configs[level].get("corner", []):
                if corner["name"].endswith("_shift"):
                    continue
                self.add(f"spef/{level}.{corner['name']}.spef",
                         f"build/signoff/{level}/parasitics/{corner['name']}.spef", SIGNOFF_STAGE, level=level)
            sdc_files = []
            for mode in configs[level].get("mode", []):
                for sdc in mode["sdc"]:
                    sdc_files.append(sdc)
                    path = self.project / sdc
                    text = path.read_text() if path.is_file() else ""
                    for sourced in re.findall(r"^\s*source\s.*?([\w.]+\.sdc)\]?\s*$", text, flags=re.M):
                        sdc_files.append(str(Path(sdc).parent / sourced))
            for sdc in dict.fromkeys(sdc_files):
                self.add(f"sdc/{Path(sdc).name}", sdc, "source", level=level)
            folder = self.build / "signoff" / level
            if not (folder / "report.json").is_file():
                self.fault(f"missing build/signoff/{level}/report.json (written by make {SIGNOFF_STAGE})")
                continue
            for root, _, files in os.walk(folder):
                for name in sorted(files):
                    relative = (Path(root) / name).relative_to(self.build)
                    self.add(f"signoff/{relative.relative_to('signoff')}", f"build/{relative}", SIGNOFF_STAGE,
                             level=level)

    # Rules on the build before anything is copied

    def check_present(self):
        for item in self.items:
            path = self.path(item["relative"])
            in_run_folder = item["stage"] == SIGNOFF_STAGE and "/parasitics/" not in item["relative"]
            if not path.is_file():
                self.fault(f"missing {item['relative']} (stage {item['stage']})")
            elif path.stat().st_size == 0 and not in_run_folder:
                self.fault(f"empty {item['relative']} (stage {item['stage']})")

    def runs(self):
        """Start, end and report of each level's sign-off run."""
        runs = {}
        for level in LEVELS:
            folder = self.build / "signoff" / level
            marker, report = folder / ".signoff", folder / "report.json"
            if not (marker.is_file() and report.is_file()):
                self.fault(f"no complete sign-off run in build/signoff/{level}")
                continue
            try:
                data = json.loads(report.read_text())
            except ValueError as error:
                self.fault(f"build/signoff/{level}/report.json is not JSON: {error}")
                continue
            if data.get("name") != level or not isinstance(data.get("inputs"), dict) or not data["inputs"]:
                self.fault(f"build/signoff/{level}/report.json is not a full run of {level} with its inputs")
                continue
            if data.get("not_run"):
                self.fault(f"sign-off run {level} left checks out: {', '.join(data['not_run'])}")
            start = marker.stat().st_mtime
            runs[level] = {"start": start, "end": report.stat().st_mtime, "report": data,
                           "commit": self.commit_at(start), "verdict": data.get("verdict")}
        self.run_commits = {level: run["commit"] for level, run in runs.items()}
        return runs

    def check_order(self, runs):
        """Each file no older than the stage before it, and no newer than the run that judged it."""
        def time(relative):
            path = self.path(relative)
            return path.stat().st_mtime if path.is_file() else None

        core, chip = "build/gopak_core", "build/gopak_chip"
        listed = {item["relative"] for item in self.items}
        views = [item["relative"] for item in self.items if item["stage"] == "views"]
        built = [f"{core}/final.odb", f"{core}/final.gds", f"{core}/final.v", f"{core}/final.spef", *views,
                 f"{chip}/final.odb", f"{chip}/final.v", f"{chip}/final.gds"]
        after = [(f"{core}/{name}", f"{core}/final.odb", "the same stage writes first")
                 for name in ("final.gds", "final.v", "final.spef")]
        after += [(view, source, "make views reads") for view in views
                  for source in (f"{core}/final.odb", f"{core}/final.spef")]
        after += [(f"{chip}/{name}", f"{core}/views/gopak_core.lef", "the chip is built on")
                  for name in ("final.odb", "final.v")]
        after += [(f"{chip}/final.gds", f"{chip}/final.odb", "chip_route writes with the DEF that chip_gds streams"),
                  (f"{chip}/final.gds", f"{core}/final.gds", "chip_gds merges")]
        for later, earlier, reason in after:
            later_time, earlier_time = time(later), time(earlier)
            if later_time is None or earlier_time is None:
                if earlier_time is None and earlier not in listed:
                    self.fault(f"missing {earlier}")
                continue
            if later_time < earlier_time:
                self.fault(f"stale {later}: older than {earlier}, which {reason}")

        # The core's files come before both sign-off runs, the chip's before the
        # chip's run (the core's run reads none of them, and make signoff builds
        # the chip beside it), and the chip's run starts after the core's report.
        for level, run in runs.items():
            for relative in built:
                if level == "gopak_core" and relative.startswith(f"{chip}/"):
                    continue
                built_time = time(relative)
                if built_time is not None and built_time > run["start"]:
                    self.fault(f"{relative} was written after sign-off run {level} started")
        if len(runs) == len(LEVELS) and runs["gopak_chip"]["start"] < runs["gopak_core"]["end"]:
            self.fault("sign-off run gopak_chip started before run gopak_core wrote its report")
        for item in self.items:
            run = runs.get(item["level"]) if item["stage"] == SIGNOFF_STAGE else None
            item_time = time(item["relative"])
            if run is None or item_time is None:
                continue
            if item_time < run["start"] and not item["relative"].endswith("/.signoff"):
                self.fault(f"stale {item['relative']}: older than the start of sign-off run {item['level']}")
            if item_time > run["end"]:
                self.fault(f"{item['relative']} is newer than the report of sign-off run {item['level']}")

    def check_sources(self, runs):
        """Sign-off read committed sources, and the constraints still equal them."""
        for level, run in runs.items():
            if run["commit"] is None:
                self.fault(f"sign-off run {level} is older than every commit")
                continue
            for relative, digest in run["report"]["inputs"].items():
                if relative.startswith("build/"):
                    continue
                try:
                    blob = git("show", f"{run['commit']}:{relative}")
                except RuntimeError:
                    self.fault(f"sign-off run {level} read {relative}, which commit {run['commit']} lacks")
                    continue
                if hashlib.sha256(blob).hexdigest() != digest:
                    self.fault(f"sign-off run {level} read {relative} with changes that commit {run['commit']} lacks")
        for item in self.items:
            if item["stage"] != "source" or item["level"] not in runs:
                continue
            commit = runs[item["level"]]["commit"]
            path = self.path(item["relative"])
            try:
                blob = git("show", f"{commit}:{item['relative']}")
            except RuntimeError:
                self.fault(f"{item['relative']} is not in commit {commit} of sign-off run {item['level']}")
                continue
            if path.is_file() and path.read_bytes() != blob:
                self.fault(f"{item['relative']} differs from commit {commit}, at which sign-off run "
                           f"{item['level']} read it")
            item["commit"] = git("log", "-1", "--format=%h", commit, "--", item["relative"]).decode().strip()

    # Copy, then the rules on content

    def copy(self):
        for item in self.items:
            source = self.path(item["relative"])
            target = self.out / item["destination"]
            target.parent.mkdir(parents=True, exist_ok=True)
            before = source.stat()
            shutil.copy2(source, target)
            after = source.stat()
            if (before.st_mtime_ns, before.st_size) != (after.st_mtime_ns, after.st_size):
                self.fault(f"{item['relative']} changed while it was copied")
            item["sha256"] = sha256(target)
            item["bytes"] = target.stat().st_size
            if item["commit"] is None and item["stage"] == SIGNOFF_STAGE:
                item["commit"] = self.run_commits.get(item["level"])
            if item["commit"] is None:
                item["commit"] = self.commit_at(before.st_mtime) or "none"

    def check_signed(self, runs):
        """A file that sign-off read must be the one it read."""
        copied = {item["relative"]: item for item in self.items}
        for level, run in runs.items():
            for relative, digest in run["report"]["inputs"].items():
                item = copied.get(relative)
                if item is not None and item["sha256"] != digest:
                    self.fault(f"{relative} is not the file that sign-off run {level} read")

    def write_pad_list(self, runs):
        """The pad list from the sources the chip was signed off with, checked against its placed bond pads."""
        commit = runs["gopak_chip"]["commit"]
        sources = ["flow/gopak_chip/pad_ring.tcl", "rtl/gopak_chip.sv"]
        sources += [f"rtl/{path.name}" for path in sorted((self.project / "rtl").glob("pad_*.sv"))]
        sources += [item["relative"] for item in self.items
                    if item["stage"] == "source" and item["level"] == "gopak_chip"]
        for relative in sources:
            try:
                blob = git("show", f"{commit}:{relative}")
            except RuntimeError:
                blob = None
            if blob is None or (self.project / relative).read_bytes() != blob:
                self.fault(f"pad list source {relative} differs from commit {commit} of sign-off run gopak_chip")
        target = self.out / "pads" / "gopak_chip_pads.csv"
        target.parent.mkdir(parents=True, exist_ok=True)
        try:
            rows, voltages, modes = pad_list.build(self.project, self.out / "signoff/gopak_chip/layout/final.def")
        except pad_list.PadListError as error:
            self.fault(f"pad list: {error}")
            return
        pad_list.write_csv(rows, target)
        document = self.project / "doc" / "pad_list.rst"
        if not document.is_file() or document.read_text() != pad_list.render_rst(rows, voltages, modes):
            self.fault("doc/pad_list.rst differs from the pad list of the sources; run make pad_list")
        self.items.append({"destination": "pads/gopak_chip_pads.csv", "relative": "scripts/pad_list.py",
                           "stage": "handoff", "commit": commit, "level": "gopak_chip",
                           "sha256": sha256(target), "bytes": target.stat().st_size})

    def write_manifest(self):
        with open(self.out / "MANIFEST", "w", newline="") as stream:
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(["file", "bytes", "sha256", "commit", "stage", "source"])
            for item in sorted(self.items, key=lambda item: item["destination"]):
                writer.writerow([item["destination"], item["bytes"], item["sha256"], item["commit"], item["stage"],
                                 item["relative"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", type=Path, default=PROJECT,
                        help="source tree to read (the git history is always this repository's)")
    parser.add_argument("--build", type=Path, default=PROJECT / "build", help="build folder to gather from")
    parser.add_argument("--out", type=Path, default=PROJECT / "build" / "handoff", help="hand-off folder")
    args = parser.parse_args()
    build, out = args.build.resolve(), args.out.absolute()
    staging = out.with_name(out.name + ".new")
    print(f"build: {build}")

    try:
        handoff = Handoff(args.project.resolve(), build, staging)
        handoff.gather()
        handoff.check_present()
        runs = handoff.runs()
        handoff.check_order(runs)
        handoff.check_sources(runs)
        if not handoff.faults:
            shutil.rmtree(staging, ignore_errors=True)
            staging.mkdir(parents=True)
            handoff.copy()
            handoff.check_signed(runs)
            handoff.write_pad_list(runs)
    except (OSError, RuntimeError, tomllib.TOMLDecodeError) as error:
        shutil.rmtree(staging, ignore_errors=True)
        print(f"FAIL  hand-off could not run: {error}")
        return 1
    if handoff.faults:
        shutil.rmtree(staging, ignore_errors=True)
        for message in handoff.faults:
            print(f"FAIL  {message}")
        print(f"FAIL  hand-off: {len(handoff.faults)} faults, nothing written to {out}")
        return 1

    handoff.write_manifest()
    if out.exists():
        previous = out.with_name(out.name + ".old")
        shutil.rmtree(previous, ignore_errors=True)
        out.rename(previous)
        shutil.rmtree(previous)
    staging.rename(out)
    for level, run in runs.items():
        print(f"      sign-off run {level}: {run['verdict']}, commit {run['commit']}")
    print(f"PASS  hand-off: {len(handoff.items)} files in {out}, listed in {out / 'MANIFEST'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
