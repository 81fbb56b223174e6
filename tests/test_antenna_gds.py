"""scripts/check_antenna_gds.py on small drawn nets: one gate of 0.1 um2 with
a Metal1 strip of 30 um2 (ratio 300, limit 200), alone, with a diode joined
on Metal1, and with a diode joined only through Metal2."""

import os
import subprocess
import sys

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_antenna_gds.py")

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def draw(path, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(
            kdb.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))

    # transistor: Activ 1.0 x 0.5, poly 0.2 wide across it (gate 0.1 um2),
    # poly pad with one contact and Metal1 over it
    box(ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(GATPOLY, 0.4, -0.3, 0.6, 1.4)
    box(GATPOLY, 0.25, 1.0, 0.75, 1.5)
    box(CONT, 0.42, 1.17, 0.58, 1.33)
    box(METAL1, 0.3, 1.05, 0.7, 1.45)
    # Metal1 strip of 0.5 x 60 um from the pad
    box(METAL1, 0.3, 1.05, 60.3, 1.55)
    if diode == "metal1":
        # diffusion of 1 um2 with a contact, on the strip's Metal1
        box(ACTIV, 60.0, 3.0, 61.0, 4.0)
        box(CONT, 60.42, 3.42, 60.58, 3.58)
        box(METAL1, 60.0, 1.05, 61.0, 4.0)
    elif diode == "metal2":
        # the same diffusion, whose Metal1 reaches the strip only through
        # Metal2
        box(ACTIV, 60.0, 3.0, 61.0, 4.0)
        box(CONT, 60.42, 3.42, 60.58, 3.58)
        box(METAL1, 60.0, 2.4, 61.0, 4.0)
        box(VIA1, 60.4, 2.5, 60.6, 2.7)
        box(VIA1, 60.0, 1.2, 60.2, 1.4)
        box(METAL2, 59.9, 1.1, 60.7, 2.8)
    layout.write(path)


def run_check(tmp_path, diode):
    gds = str(tmp_path / f"{diode}.gds")
    draw(gds, diode)
    return subprocess.run([sys.executable, CHECK, gds, "--top", "TOP", "--work",
                           str(tmp_path / diode), "--threads", "1"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def test_gate_alone_fails(tmp_path):
    run = run_check(tmp_path, "none")
    assert run.returncode == 1, run.stdout
    assert "Ant.b_Metal1: 1" in run.stdout


def test_diode_on_metal1_passes(tmp_path):
    run = run_check(tmp_path, "metal1")
    assert run.returncode == 0, run.stdout
    assert "PASS: no antenna marker" in run.stdout


def test_diode_joined_on_metal2_fails(tmp_path):
    # The check counts this diode only from Metal2, so Metal1's ratio of 300
    # stands.
    run = run_check(tmp_path, "metal2")
    assert run.returncode == 1, run.stdout
    assert "Ant.b_Metal1: 1, highest ratio 300.0" in run.stdout


def test_kit_deck_passes_diode_joined_on_metal2(tmp_path):
    # The kit's own deck counts the same diode for the whole net and finds
    # nothing, which is why the check runs its stricter copy.
    gds = str(tmp_path / "kit.gds")
    draw(gds, "metal2")
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    report = str(tmp_path / "kit.lyrdb")
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "topcell=TOP",
                          "-rd", f"report={report}", "-rd", "threads=1"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert run.returncode == 0, run.stdout
    assert "Executing rule Ant.i" in run.stdout
    text = open(report).read()
    assert "<category>'Ant.b_Metal1'" not in text and "<category>'Ant.e_Metal1'" not in text
    assert "<item>" not in text
