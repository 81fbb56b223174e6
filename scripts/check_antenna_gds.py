#!/usr/bin/env python3
"""Antenna ratios of a GDS, macros' own metal and gates included, with a
diode or a driver counted only from the metal layer that joins it.

The kit's antenna deck (SG13G2 layout rules, antenna rules Ant.b and Ant.e)
judges a gate whose net reaches any diffusion at all against the ratio with
a protection diode, even where only a higher metal joins that diffusion,
while the charge of the lower layers' etch has already reached the gate.
This check runs a run-time copy of that deck in which, for each metal
layer, the layer's area counts towards the gate's cumulative ratio unless
the part of the net joined through that layer and the ones below holds
diffusion of more than 0.16 um2, and every gate is judged against the
cumulative ratio without a diode (200). Any marker fails the check.

The copy is written beside the report from the kit's deck in $PDK_ROOT; the
check fails if the deck does not hold exactly the lines that it changes.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# (pattern, replacement, what it does) on the kit's deck, each matched once
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0",
     "every gate is judged against the ratio without a diode"),
    (r"\{ var =>", '{ "d" => diode, var =>',
     "each layer's ratio reads the diffusion joined up to that layer"),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})",
     "a layer counts only where no diffusion is joined up to it"),
]


def strict_deck(kit_deck, deck_dir):
    text = open(kit_deck).read()
    for pattern, replacement, what in EDITS:
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text)
        if count != 1:
            sys.exit(f"FAIL: the kit's antenna deck has {count} matches of "
                     f"'{pattern}' ({what}), where the check expects one")
    # The copy lives outside the kit, so the rule values come from the kit's
    # folder by name.
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{deck_dir}'",
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL: the kit's antenna deck sets script_dir {count} times, "
                 "where the check expects once")
    return text


def read_report(path):
    root = ET.parse(path).getroot()
    categories = [c.findtext("name") for c in root.iter("category")]
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        items.append((category, values))
    return categories, items


METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]


def ratio(category, values):
    """The cumulative ratio that the marker's rule judged, from the per-layer
    ratios that the deck attaches to the gate, or None for other rules"""
    layers = {}
    for value in values:
        found = re.match(r"\[#(\w+)_ratio\] float: (\S+)", value)
        if found:
            layers[found.group(1)] = float(found.group(2))
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e") and layer in METALS:
        names = METAL_RATIOS[:METALS.index(layer) + 1]
    elif rule in ("Ant.d", "Ant.f") and layer in VIAS:
        names = VIA_RATIOS[:VIAS.index(layer) + 1]
    else:
        return None
    if any(name not in layers for name in names):
        sys.exit(f"FAIL: a {category} marker lacks the per-layer ratios {names}")
    return sum(layers[name] for name in names)


def where(values):
    # The marker's first polygon or box, as its middle in um
    for value in values:
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])]
        if len(numbers) >= 4:
            xs = numbers[0::2]
            ys = numbers[1::2]
            return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"
    return "(no shape)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the deck copy, log and report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("FAIL: PDK_ROOT is not set")
    deck_dir = os.path.join(pdk_root, DECK_DIR)
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        sys.exit(f"FAIL: no kit antenna deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL: no GDS at {args.gds}")

    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    with open(deck, "w") as out:
        out.write("# Written by scripts/check_antenna_gds.py from the kit's antenna.drc\n")
        out.write(strict_deck(kit_deck, deck_dir))
    if os.path.exists(report):
        os.remove(report)

    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}",
               "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: KLayout did not finish the deck within {args.timeout} s")
    with open(os.path.join(args.work, "klayout.out"), "w") as out:
        out.write(run.stdout)
    if run.returncode != 0:
        print(run.stdout[-3000:])
        sys.exit(f"FAIL: KLayout ended with status {run.returncode}")
    if "Executing rule Ant.i" not in run.stdout:
        sys.exit("FAIL: KLayout's output does not show the deck's last rule")
    if not os.path.isfile(report):
        sys.exit(f"FAIL: KLayout wrote no report at {report}")

    categories, items = read_report(report)
    if not any(c and c.startswith("Ant.b_Metal") for c in categories):
        sys.exit("FAIL: the report has no category of the cumulative metal rule")
    counts = {}
    worst = {}
    markers = []
    for category, values in items:
        counts[category] = counts.get(category, 0) + 1
        judged = ratio(category, values)
        if judged is not None:
            worst[category] = max(worst.get(category, 0.0), judged)
        markers.append((-(judged or 0.0), category, where(values), judged))
    print(f"Strict antenna deck on {args.gds} ({args.top}): {len(categories)} rules, "
          f"{len(items)} markers")
    for category in sorted(counts):
        figure = f", highest ratio {worst[category]:.1f}" if category in worst else ""
        print(f"  {category}: {counts[category]}{figure}")
    for shown, (_key, category, place, judged) in enumerate(sorted(markers)):
        if shown == 30:
            print(f"  ... {len(markers) - shown} more")
            break
        figure = f" ratio {judged:.1f}" if judged is not None else ""
        print(f"  {category}{figure} at gate {place} um")
    if items:
        print("FAIL: antenna markers in the GDS")
        return 1
    print("PASS: no antenna marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
