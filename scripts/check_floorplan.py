#!/usr/bin/env python3
"""Holds a placed gopak_core database and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 2.0
SCAN_CHAINS = 8
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

W1024 = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
W512 = "RM_IHPSG13_1P_512x64_c2_bm_bist"
W64 = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Bands from north to south: macros west to east, orientation, pin edge
BANDS = [
    ("rewind", [(W1024, "u_rewind_buf.u_rb0.u_macro"), (W1024, "u_rewind_buf.u_rb1.u_macro")], "R0", "south"),
    ("feature", [(W512, "u_feature_window.u_f.u_macro"), (W64, "u_filterbank.u_fb.u_macro")], "MX", "north"),
    ("activation", [(W512, "u_array.u_act_mem.u_a0.u_macro"), (W512, "u_array.u_act_mem.u_a1.u_macro")], "R0", "south"),
    ("weight upper", [(W1024, "u_array.u_weight_mem.u_w0.u_macro"), (W1024, "u_array.u_weight_mem.u_w1.u_macro")], "R0", "south"),
    ("weight lower", [(W1024, "u_array.u_weight_mem.u_w2.u_macro"), (W1024, "u_array.u_weight_mem.u_w3.u_macro")], "MX", "north"),
]

PIN_SIDES = {
    "west": ["clk", "rst_n", "i2s_sck", "i2s_ws", "i2s_sd", "gpio_in"],
    "east": ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "spi_miso_oe", "wake"],
    "north": [f"scan_in[{bit}]" for bit in range(8)] + ["scan_en", "test_mode", "mbist_en"],
    "south": [f"scan_out[{bit}]" for bit in range(8)] + ["mbist_done", "mbist_fail"],
}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, verdict, name, detail):
        if verdict == "FAIL":
            self.failures += 1
        print(f"{verdict:4}  {name}: {detail}")

    def check(self, passed, name, detail):
        self.item("PASS" if passed else "FAIL", name, detail)


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")


def check_utilization(report, block, core):
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not is_physical_only(master):
            cell_area += area
    core_area = microns(block, core[2] - core[0]) * microns(block, core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.check(
        abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
        "utilization",
        f"{utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2; "
        f"target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f})",
    )


def check_square(report, block, core, site):
    width = microns(block, core[2] - core[0])
    height = microns(block, core[3] - core[1])
    site_width = microns(block, site.getWidth())
    report.check(abs(width - height) < site_width, "square core",
                 f"{width:.2f} x {height:.2f} um (tolerance one site, {site_width:.2f} um)")


def find_macros(report, block):
    macros = {}
    for _, members, _, _ in BANDS:
        for master, name in members:
            found = [inst for inst in block.getInsts()
                     if inst.getMaster().getName() == master and inst.getName().endswith(name)]
            report.check(len(found) == 1, f"macro {name}", f"{len(found)} instance(s) of {master}")
            if len(found) == 1:
                macros[name] = found[0]
    extra = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst not in macros.values()]
    report.check(not extra, "no other macros", ", ".join(extra) if extra else "none")
    return macros


def check_macros(report, block, core, site, macros, halo, mouth):
    grid = block.getDataBase().getTech().getManufacturingGrid()
    row_height = site.getHeight()
    halo_dbu = round(halo * block.getDbUnitsPerMicron())
    previous_bottom = None
    for band, members, orientation, pin_edge in BANDS:
        insts = [macros[name] for _, name in members if name in macros]
        if len(insts) != len(members):
            report.item("FAIL", f"band {band}", "macros missing")
            continue
        for index, inst in enumerate(insts):
            name = members[index][1]
            box = box_of(inst)
            inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
            report.check(inside, f"{name} inside core", f"({microns(block, box[0]):.3f}, {microns(block, box[1]):.3f})")
            report.check(inst.getOrient() == orientation, f"{name} orientation",
                         f"{inst.getOrient()} (expected {orientation}, pins facing {pin_edge})")
            report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed",
                         inst.getPlacementStatus())
            on_grid = all(value % grid == 0 for value in box)
            report.check(on_grid, f"{name} manufacturing grid", f"grid {grid} dbu")
            top_on_row = (box[3] - core[1]) % row_height == 0
            report.check(top_on_row, f"{name} top edge on a row boundary",
                         f"{microns(block, box[3] - core[1]):.3f} um above the core's south edge")
        west, east = insts
        west_box, east_box = box_of(west), box_of(east)
        report.check(west_box[0] == core[0], f"band {band} flush west",
                     f"west macro at x = {microns(block, west_box[0]):.3f}, core edge {microns(block, core[0]):.3f}")
        report.check(east_box[0] - west_box[2] >= 2 * halo_dbu, f"band {band} column channel",
                     f"{microns(block, east_box[0] - west_box[2]):.2f} um between the columns (at least {2 * halo:.0f})")
        report.check(west_box[3] == east_box[3], f"band {band} aligned", "top edges level")
        top = max(west_box[3], east_box[3])
        bottom = min(west_box[1], east_box[1])
        if previous_bottom is None:
            report.check(top == core[3], f"band {band} at the north edge",
                         f"{microns(block, core[3] - top):.2f} um below the core edge")
        else:
            report.check(previous_bottom - top >= 2 * halo_dbu, f"band {band} below the band above",
                         f"{microns(block, previous_bottom - top):.2f} um apart (at least {2 * halo:.0f})")
        previous_bottom = bottom
    report.check(previous_bottom is not None and previous_bottom - core[1] < row_height,
                 "lowest band at the south edge",
                 f"{microns(block, (previous_bottom or core[1]) - core[1]):.2f} um above the core edge (under one row)")

    for band, members, orientation, pin_edge in BANDS:
        for _, name in members:
            if name not in macros:
                continue
            box = box_of(macros[name])
            edge = box[1] if pin_edge == "south" else box[3]
            covered = False
            for blockage in block.getBlockages():
                blocked = blockage.getBBox()
                spans = blocked.xMin() <= box[0] and blocked.xMax() >= box[2]
                if pin_edge == "south":
                    near = blocked.yMax() <= edge - halo_dbu and blocked.yMin() < edge - halo_dbu
                    near = near and edge - blocked.yMin() >= round(mouth * block.getDbUnitsPerMicron())
                else:
                    near = blocked.yMin() >= edge + halo_dbu and blocked.yMax() > edge + halo_dbu
                    near = near and blocked.yMax() - edge >= round(mouth * block.getDbUnitsPerMicron())
                if blockage.isSoft() and spans and near:
                    covered = True
            report.check(covered, f"{name} mouth blockage",
                         f"soft blockage across the {pin_edge} pin edge out to {mouth:.0f} um")


def check_pocket(report, block, macros, halo):
    fb = macros.get("u_filterbank.u_fb.u_macro")
    a1 = macros.get("u_array.u_act_mem.u_a1.u_macro")
    if fb is None or a1 is None:
        report.item("FAIL", "pocket under FB", "macros missing")
        return
    halo_dbu = round(halo * block.getDbUnitsPerMicron())
    fb_box, a1_box = box_of(fb), box_of(a1)
    pocket = (fb_box[0], a1_box[3] + halo_dbu, fb_box[2], fb_box[1] - halo_dbu)
    if pocket[3] <= pocket[1]:
        report.item("PASS", "pocket under FB", "no pocket")
        return
    covered = any(blockage.isSoft()
                  and blockage.getBBox().xMin() <= pocket[0] and blockage.getBBox().xMax() >= pocket[2]
                  and blockage.getBBox().yMin() <= pocket[1] and blockage.getBBox().yMax() >= pocket[3]
                  for blockage in block.getBlockages())
    report.check(covered, "pocket under FB",
                 f"soft blockage over {microns(block, pocket[2] - pocket[0]):.0f} x "
                 f"{microns(block, pocket[3] - pocket[1]):.0f} um")


def check_fixed_cells(report, block, macros):
    a0 = macros.get("u_array.u_act_mem.u_a0.u_macro")
    a1 = macros.get("u_array.u_act_mem.u_a1.u_macro")
    w0 = macros.get("u_array.u_weight_mem.u_w0.u_macro")
    gates = [inst for inst in block.getInsts()
             if inst.getName().startswith("u_clock_ctrl.u_gate_") and inst.getMaster().getName() == "sg13g2_slgcp_1"]
    if None in (a0, a1, w0) or not gates:
        report.item("FAIL", "clock root", "macros or root clock gates missing")
    else:
        channel = (box_of(a0)[2], box_of(w0)[3], box_of(a1)[0], box_of(a0)[1])
        reach = round(100 * block.getDbUnitsPerMicron())
        near = [inst for inst in gates
                if channel[0] - reach <= box_of(inst)[0] <= channel[2] + reach
                and channel[1] <= box_of(inst)[1] <= channel[3]]
        report.check(len(near) == len(gates), "clock root",
                     f"{len(near)} of {len(gates)} root clock gates in the activation spine within 100 um of the column channel")

    wake = block.findBTerm("wake")
    flop = None
    if wake is not None and wake.getNet() is not None:
        for iterm in wake.getNet().getITerms():
            if iterm.isOutputSignal():
                flop = iterm.getInst()
        # an output buffer may stand between the flop and the pin
        if flop is not None and not flop.getMaster().isSequential():
            for iterm in flop.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    for driver in iterm.getNet().getITerms():
                        if driver.isOutputSignal():
                            flop = driver.getInst()
    if flop is None or not flop.getMaster().isSequential():
        report.item("FAIL", "wake flop", "no flop drives wake")
    else:
        distance = microns(block, block.getDieArea().xMax() - box_of(flop)[2])
        report.check(distance <= 50.0, "wake flop", f"{flop.getName()} {distance:.1f} um from the east edge (at most 50)")


def read_register(iterm):
    frontier = [iterm.getNet()]
    for _ in range(3):
        following = []
        for net in frontier:
            if net is None:
                continue
            for sink in net.getITerms():
                if not sink.isInputSignal():
                    continue
                inst = sink.getInst()
                if inst.getMaster().isSequential() and sink.getMTerm().getName() == "D":
                    return inst
                following += [output.getNet() for output in inst.getITerms() if output.isOutputSignal()]
        frontier = following
    return None


def check_read_registers(report, block, macros, limit=60.0):
    for name, inst in macros.items():
        distances = []
        missing = 0
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("A_DOUT"):
                continue
            register = read_register(iterm)
            if register is None:
                missing += 1
                continue
            _, pin_x, pin_y = iterm.getAvgXY()
            box = box_of(register)
            distances.append(microns(block, abs((box[0] + box[2]) // 2 - pin_x) + abs((box[1] + box[3]) // 2 - pin_y)))
        worst = max(distances) if distances else 0.0
        report.check(missing == 0 and worst <= limit, f"{name} read registers",
                     f"{len(distances)} registers, farthest {worst:.1f} um from its pin (at most {limit:.0f}), "
                     f"{missing} pins without one")


def check_keepouts(report, block, macros, halo):
    halo_dbu = round(halo * block.getDbUnitsPerMicron())
    keepouts = []
    for name, inst in macros.items():
        box = box_of(inst)
        keepouts.append((f"halo of {name}", (box[0] - halo_dbu, box[1] - halo_dbu, box[2] + halo_dbu, box[3] + halo_dbu)))
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            blocked = blockage.getBBox()
            keepouts.append(("hard blockage", (blocked.xMin(), blocked.yMin(), blocked.xMax(), blocked.yMax())))
    intruders = []
    unplaced = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = box_of(inst)
        for label, region in keepouts:
            if overlaps(box, region):
                intruders.append(f"{inst.getName()} in {label}")
                break
    report.check(unplaced == 0, "every cell placed", f"{unplaced} unplaced")
    report.check(not intruders, "no instance in a keep-out",
                 f"{len(intruders)} found" + (": " + "; ".join(intruders[:5]) if intruders else ""))


def check_pins(report, block):
    die = block.getDieArea()
    ports = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    expected = set()
    for side, names in PIN_SIDES.items():
        for name in names:
            expected.add(name)
            term = ports.get(name)
            if term is None:
                report.item("FAIL", f"pin {name}", "missing")
                continue
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if not boxes:
                report.item("FAIL", f"pin {name}", "not placed")
                continue
            box = boxes[0]
            touches = {
                "west": box.xMin() == die.xMin(),
                "east": box.xMax() == die.xMax(),
                "north": box.yMax() == die.yMax(),
                "south": box.yMin() == die.yMin(),
            }
            found = [key for key, value in touches.items() if value]
            layer = box.getTechLayer().getName()
            report.check(found == [side] and layer in ROUTING_LAYERS, f"pin {name}",
                         f"{'/'.join(found) or 'inside'} edge on {layer} (expected {side})")
    unexpected = sorted(set(ports) - expected)
    report.check(not unexpected, "no other signal pins", ", ".join(unexpected) if unexpected else "none")


def check_layers(report, settings, block):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report.check(low in ROUTING_LAYERS and high in ROUTING_LAYERS
                 and ROUTING_LAYERS.index(low) <= ROUTING_LAYERS.index(high),
                 "signal routing layers", f"{low or 'unset'} to {high or 'unset'} (allowed Metal1 to Metal5)")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
            report.check(layers == {"TopMetal1"}, f"supply pins of {term.getName()}",
                         f"{', '.join(sorted(layers)) or 'none'} (expected TopMetal1)")
    top_metal2 = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                    top_metal2 += 1
    report.check(top_metal2 == 0, "no TopMetal2 in the core", f"{top_metal2} supply shapes on TopMetal2")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def check_scan(report, block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    stitched = 0
    for inst in scan_flops:
        iterm = inst.findITerm("SCD")
        net = iterm.getNet() if iterm else None
        if net is None:
            continue
        driver = driver_of(net)
        if driver is None and not net.getBTerms():
            continue
        if driver is not None and driver.getInst().getMaster().getName().startswith("sg13g2_tie"):
            continue
        stitched += 1
    if stitched == 0:
        report.item("N/A", "scan chains",
                    f"not stitched yet ({len(scan_flops)} scan flops, no scan input connected); target {SCAN_CHAINS}")
        return

    # A chain runs from a scan_in port through SCD and Q (and any buffers) to a scan_out port.
    chains = 0
    ends = set()
    for term in block.getBTerms():
        if not term.getName().startswith("scan_in[") or term.getNet() is None:
            continue
        frontier = [term.getNet()]
        seen = set()
        length = 0
        while frontier:
            net = frontier.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for output in net.getBTerms():
                if output.getName().startswith("scan_out["):
                    ends.add(output.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                is_scan_input = master.startswith("sg13g2_sdf") and pin == "SCD"
                is_repeater = master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dllrq", "sg13g2_dlygate"))
                if not (is_scan_input or is_repeater):
                    continue
                length += 1 if is_scan_input else 0
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        frontier.append(output.getNet())
        if length > 0:
            chains += 1
    report.check(chains == SCAN_CHAINS and len(ends) == SCAN_CHAINS, "scan chains",
                 f"{chains} chains from scan_in reaching {len(ends)} scan_out ports, "
                 f"{stitched} of {len(scan_flops)} scan flops stitched (target {SCAN_CHAINS})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="ORFS design configuration")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    report = Report()
    for path in (args.odb, args.config):
        if not os.path.isfile(path):
            report.item("FAIL", "input", f"{path} not found")
            print(f"{report.failures} failed")
            sys.exit(1)
    settings = read_config(args.config)
    halo = float(settings.get("MACRO_HALO_UM", "0"))
    mouth = float(settings.get("MACRO_MOUTH_HALO_UM", "0")) - halo
    report.check(halo >= 20.0, "macro halo", f"{halo:.0f} um (at least 20)")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    core_rect = block.getCoreArea()
    core = (core_rect.xMin(), core_rect.yMin(), core_rect.xMax(), core_rect.yMax())
    site = block.getRows()[0].getSite()

    check_utilization(report, block, core)
    check_square(report, block, core, site)
    macros = find_macros(report, block)
    check_macros(report, block, core, site, macros, halo, mouth)
    check_pocket(report, block, macros, halo)
    check_fixed_cells(report, block, macros)
    check_read_registers(report, block, macros)
    check_keepouts(report, block, macros, halo)
    check_pins(report, block)
    check_layers(report, settings, block)
    check_scan(report, block)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
