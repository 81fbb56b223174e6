#!/usr/bin/env python3
"""Pad list of gopak_chip from the pad ring script, the chip RTL, the kit's pad Liberty and the chip SDC."""
import argparse
import csv
import io
import os
import re
import subprocess
import sys
import tempfile
import textwrap
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TOP = "gopak_chip"

RING = Path("flow/gopak_chip/pad_ring.tcl")
CHIP_RTL = Path("rtl/gopak_chip.sv")
CHIP_CONFIG = Path("signoff/gopak_chip.toml")

# Sides as the ring script names its rows, in the order the table lists them
SIDES = {"IO_WEST": "west", "IO_EAST": "east", "IO_NORTH": "north", "IO_SOUTH": "south"}
SUPPLY_NETS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}

# SDC commands that set nothing a board sees
SDC_IGNORED = {"current_design", "set_clock_uncertainty", "set_timing_derate", "set_clock_transition",
               "set_propagated_clock", "set_max_transition", "set_max_capacitance", "set_max_fanout"}


class PadListError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def matching(text, start, opening, closing):
    """Index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    raise PadListError(f"unbalanced {opening}{closing} from offset {start}")


# Ring source

def read_ring(project):
    """Pad instances of each side in row order, as the ring script places them."""
    path = project / RING
    if not path.is_file():
        raise PadListError(f"missing ring source {path}")
    text = path.read_text()
    lists = {}
    for match in re.finditer(r"^set\s+(\w+)\s+\{", text, flags=re.M):
        end = matching(text, match.end() - 1, "{", "}")
        words = text[match.end():end - 1].split()
        if words and all(re.fullmatch(r"u_pad_\w+", word) for word in words):
            lists[match.group(1)] = words
    sides = {}
    for match in re.finditer(r"^place_side\s+(\w+)\s+\$(\w+)\s*$", text, flags=re.M):
        row, variable = match.groups()
        if row not in SIDES:
            raise PadListError(f"{RING}: unknown row {row}")
        if variable not in lists:
            raise PadListError(f"{RING}: place_side {row} takes ${variable}, which is no list of pads")
        if SIDES[row] in sides:
            raise PadListError(f"{RING}: row {row} is placed twice")
        sides[SIDES[row]] = lists[variable]
    missing = [side for side in SIDES.values() if side not in sides]
    if missing:
        raise PadListError(f"{RING}: no place_side for {', '.join(missing)}")
    unplaced = [name for name in lists if lists[name] not in sides.values()]
    if unplaced:
        raise PadListError(f"{RING}: pad lists {', '.join(unplaced)} are never placed")
    seen = {}
    for side, names in sides.items():
        for name in names:
            if name in seen:
                raise PadListError(f"{RING}: {name} is on {seen[name]} and {side}")
            seen[name] = side
    return {side: sides[side] for side in SIDES.values()}


# RTL

def read_instances(body):
    """Module instances of a body as (module, name, {pin: net})."""
    instances = []
    for match in re.finditer(r"(?:\(\*[^*]*\*\)\s*)?\b([A-Za-z_]\w*)\s+([A-Za-z_]\w*)\s*\(", body):
        module, name = match.groups()
        if module in ("module", "input", "output", "inout", "wire", "logic", "reg", "assign"):
            continue
        end = matching(body, match.end() - 1, "(", ")")
        if not re.match(r"\s*;", body[end:]):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body[match.end():end - 1]):
            pins[pin.group(1)] = pin.group(2)
        instances.append((module, name, pins))
    return instances


def read_module(path, name):
    if not path.is_file():
        raise PadListError(f"missing RTL file {path}")
    text = strip_comments(path.read_text())
    match = re.search(rf"\bmodule\s+{name}\s*\(", text)
    if not match:
        raise PadListError(f"{path}: no module {name}")
    header_end = matching(text, match.end() - 1, "(", ")")
    body_end = text.find("endmodule", header_end)
    if body_end < 0:
        raise PadListError(f"{path}: module {name} has no endmodule")
    ports = []
    for declaration in text[match.end():header_end - 1].split(","):
        declaration = declaration.strip()
        if not declaration:
            continue
        port = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", declaration)
        if not port:
            raise PadListError(f"{path}: cannot read the port declaration '{declaration}'")
        direction, high, low, port_name = port.groups()
        bits = [f"{port_name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [port_name]
        ports.append((direction, port_name, high and (int(high), int(low)), bits))
    return ports, read_instances(text[header_end:body_end])


def read_rtl(project):
    """Chip ports and the pad instances with their wrapper, kit cell and chip pin."""
    ports, instances = read_module(project / CHIP_RTL, TOP)
    direction_of = {bit: direction for direction, _, _, bits in ports for bit in bits}
    pads = {}
    for module, name, pins in instances:
        if not name.startswith("u_pad_"):
            continue
        _, wrapper_instances = read_module(project / "rtl" / f"{module}.sv", module)
        cells = [(cell, pins_of_cell) for cell, inst, pins_of_cell in wrapper_instances if inst == "u_cell"]
        if len(cells) != 1 or not cells[0][0].startswith("sg13g2_"):
            raise PadListError(f"rtl/{module}.sv: expected one kit cell u_cell in {module}")
        cell, cell_pins = cells[0]
        chip_pin = None
        if "pad" in cell_pins:
            wrapper_port = cell_pins["pad"]
            if wrapper_port not in pins:
                raise PadListError(f"{CHIP_RTL}: {name} leaves its pad port {wrapper_port} open")
            chip_pin = pins[wrapper_port]
            if chip_pin not in direction_of:
                raise PadListError(f"{CHIP_RTL}: {name} connects its pad to {chip_pin}, which is no chip port")
        pads[name] = {"module": module, "cell": cell, "pin": chip_pin,
                      "port_direction": direction_of.get(chip_pin)}
    pinned = {}
    for name, pad in pads.items():
        if pad["pin"] is None:
            continue
        if pad["pin"] in pinned:
            raise PadListError(f"{CHIP_RTL}: {pad['pin']} reaches both {pinned[pad['pin']]} and {name}")
        pinned[pad["pin"]] = name
    unpadded = [bit for bit in direction_of if bit not in pinned]
    if unpadded:
        raise PadListError(f"{CHIP_RTL}: ports without a pad: {', '.join(unpadded)}")
    return ports, pads


# Kit Liberty

def liberty_groups(text, kind):
    """(name, body) of every group of one kind, such as cell or pin, at any depth."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{{", text):
        end = matching(text, match.end() - 1, "{", "}")
        yield match.group(1), text[match.end():end - 1]


def liberty_attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", body, flags=re.M)
    return match.group(1).strip() if match else None


def read_pad_cells(path, cells):
    """Direction, drive, tri-state, signal supply and bonded supply of each pad cell in one Liberty."""
    if not path.is_file():
        raise PadListError(f"missing pad Liberty {path}")
    text = strip_comments(path.read_text())
    voltages = {name: float(value) for name, value in
                re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)", text)}
    found = {}
    for name, body in liberty_groups(text, "cell"):
        if name not in cells:
            continue
        bonded = [pin for pin, pin_body in liberty_groups(body, "pg_pin")
                  if liberty_attribute(pin_body, "is_pad") == "true"]
        pad_pins = {pin: pin_body for pin, pin_body in liberty_groups(body, "pin")
                    if liberty_attribute(pin_body, "is_pad") == "true"}
        facts = {"supply": None, "direction": None, "drive_ma": None, "tristate": False, "level": None}
        if pad_pins:
            if list(pad_pins) != ["pad"] or bonded:
                raise PadListError(f"{path.name}: {name} has bond pins {list(pad_pins) + bonded}, expected pad alone")
            pin_body = pad_pins["pad"]
            facts["direction"] = liberty_attribute(pin_body, "direction")
            drive = liberty_attribute(pin_body, "drive_current")
            facts["drive_ma"] = float(drive) if drive else None
            facts["tristate"] = liberty_attribute(pin_body, "three_state") is not None
            facts["level"] = liberty_attribute(pin_body, "related_power_pin")
        elif len(bonded) == 1:
            facts["supply"] = bonded[0]
        else:
            raise PadListError(f"{path.name}: {name} bonds neither a signal pin nor exactly one supply")
        found[name] = facts
    missing = sorted(set(cells) - set(found))
    if missing:
        raise PadListError(f"{path.name}: no cell {', '.join(missing)}")
    return found, voltages


def pad_libraries(project):
    config = project / CHIP_CONFIG
    if not config.is_file():
        raise PadListError(f"missing {config}")
    settings = tomllib.loads(config.read_text())
    libraries = []
    for corner in settings.get("corner", []):
        for library in corner.get("extra_lib", []):
            if "sg13g2_io" in library:
                libraries.append((corner["name"], Path(os.path.expandvars(library))))
    if not libraries:
        raise PadListError(f"{CHIP_CONFIG}: no corner names the kit's pad Liberty")
    unresolved = [str(path) for _, path in libraries if "$" in str(path)]
    if unresolved:
        raise PadListError(f"unresolved variable in {', '.join(unresolved)} (is PDK_ROOT set?)")
    modes = [(mode["name"], [project / sdc for sdc in mode["sdc"]]) for mode in settings.get("mode", [])]
    if not modes:
        raise PadListError(f"{CHIP_CONFIG}: no [[mode]]")
    return libraries, modes


def read_kit(libraries, cells):
    """Pad facts, the same at every corner, and the range of each supply over the corners."""
    facts = None
    voltages = {}
    for corner, path in libraries:
        corner_facts, corner_voltages = read_pad_cells(path, cells)
        if facts is not None and corner_facts != facts:
            raise PadListError(f"{path.name}: pad pins differ from the other corners")
        facts = corner_facts
        for supply, value in corner_voltages.items():
            voltages.setdefault(supply, {})[corner] = value
    return facts, voltages


# Constraints, as the timer reads them

def tcl_words(line):
    """Words of one Tcl command, keeping braced and bracketed groups whole."""
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        while index < len(line) and not line[index].isspace():
            if line[index] in "[{":
                index = matching(line, index, line[index], "]" if line[index] == "[" else "}")
            else:
                index += 1
        words.append(line[start:index])
    return words


def object_names(word):
    """Names in [get_ports {a}], [get_clocks {a}] or [list ...] of them."""
    objects = re.findall(r"\[(get_ports|get_clocks|get_pins|get_cells|get_nets)\s+\{([^}]*)\}\]", word)
    if not objects and word.startswith("["):
        raise PadListError(f"cannot read the objects {word}")
    kinds = {kind for kind, _ in objects}
    if kinds - {"get_ports", "get_clocks"}:
        raise PadListError(f"constraint on {', '.join(sorted(kinds))} at the chip pins: {word}")
    return [name for _, names in objects for name in names.split()]


def parse_options(words, flags, valued):
    """Flags, valued options and the remaining positional words of one command."""
    options = {}
    positional = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in flags:
            options[word] = True
        elif word in valued:
            index += 1
            options[word] = words[index]
        elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
            raise PadListError(f"unknown option {word} in {words[0]}")
        else:
            positional.append(word)
        index += 1
    return options, positional


def read_written_sdc(text, ports):
    """Constraints of every chip port from the timer's own SDC."""
    budget = {port: {"case": None, "clock": None, "delays": [], "max_delay": [], "multicycle": [],
                     "false": [], "load": None, "transition": None} for port in ports}
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        if words[0] in SDC_IGNORED:
            continue
        try:
            read_sdc_command(budget, words)
        except (IndexError, KeyError, ValueError) as error:
            raise PadListError(f"cannot read the SDC line '{line}': {error!r}")
    return budget


def read_sdc_command(budget, words):
    """One command of the timer's SDC into the budgets of its ports."""
    command = words[0]

    def ports_of(word):
        names = object_names(word)
        for name in names:
            if name not in budget:
                raise PadListError(f"{command} names {name}, which is no chip port")
        return names

    if command == "create_clock":
        options, positional = parse_options(words, set(), {"-name", "-period", "-waveform"})
        waveform = options.get("-waveform", "").strip("{}").split()
        # A virtual clock names no port.
        for name in ports_of(positional[-1]) if positional else []:
            budget[name]["clock"] = (options["-name"], float(options["-period"]), waveform)
    elif command in ("set_input_delay", "set_output_delay"):
        options, positional = parse_options(
            words, {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall"}, {"-clock"})
        clock = object_names(options["-clock"])[0] + (" fall" if "-clock_fall" in options else "")
        sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
        for name in ports_of(positional[1]):
            for side in sides:
                budget[name]["delays"].append((command[4:-6], clock, side, float(positional[0])))
    elif command in ("set_max_delay", "set_multicycle_path", "set_false_path"):
        options, positional = parse_options(
            words, {"-setup", "-hold", "-ignore_clock_latency", "-rise", "-fall", "-start", "-end"},
            {"-from", "-to", "-through"})
        if "-through" in options:
            raise PadListError(f"{command} -through is not read: {' '.join(words)}")
        sources = ports_of(options["-from"]) if "-from" in options else []
        targets = ports_of(options["-to"]) if "-to" in options else []
        check = "hold" if "-hold" in options else "setup" if "-setup" in options else "both"
        ends = [(port, "from", targets) for port in sources] + [(port, "to", sources) for port in targets]
        for name, direction, others in ends:
            if command == "set_max_delay":
                budget[name]["max_delay"].append((direction, float(positional[0])))
            elif command == "set_multicycle_path":
                budget[name]["multicycle"].append((check, int(positional[0]), direction, tuple(others)))
            else:
                budget[name]["false"].append((check, direction, tuple(others)))
    elif command == "set_load":
        _, positional = parse_options(words, {"-pin_load", "-wire_load", "-min", "-max"}, set())
        for name in ports_of(positional[1]):
            budget[name]["load"] = float(positional[0])
    elif command == "set_input_transition":
        _, positional = parse_options(words, {"-min", "-max", "-rise", "-fall"}, set())
        for name in ports_of(positional[1]):
            budget[name]["transition"] = float(positional[0])
    elif command == "set_case_analysis":
        for name in ports_of(words[2]):
            budget[name]["case"] = words[1]
    else:
        raise PadListError(f"SDC command not read: {' '.join(words)}")


def run_timer(project, libraries, modes, ports):
    """Each mode's SDC read by OpenSTA on a netlist of the chip ports alone, and written back."""
    budgets = {}
    with tempfile.TemporaryDirectory(prefix="pad_list_") as work:
        work = Path(work)
        netlist = [f"module {TOP} ({', '.join(name for _, name, _, _ in ports)});"]
        for direction, name, width, _ in ports:
            netlist.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
        netlist.append("endmodule")
        (work / "ports.v").write_text("\n".join(netlist) + "\n")
        bits = [bit for _, _, _, port_bits in ports for bit in port_bits]
        for mode, files in modes:
            for sdc in files:
                if not sdc.is_file():
                    raise PadListError(f"missing SDC {sdc}")
            script = [f"read_liberty {libraries[0][1]}", "read_verilog ports.v", f"link_design {TOP}"]
            script += [f"source {sdc}" for sdc in files]
            script.append(f"write_sdc {mode}.sdc")
            (work / f"{mode}.tcl").write_text("\n".join(script) + "\n")
            try:
                result = subprocess.run(["sta", "-no_splash", "-exit", f"{mode}.tcl"], cwd=work, capture_output=True,
                                        text=True, timeout=300)
            except (OSError, subprocess.TimeoutExpired) as error:
                raise PadListError(f"sta on the {mode} SDC: {error}")
            output = result.stdout + result.stderr
            problems = [line for line in output.splitlines() if re.match(r"\s*(Error|Warning)", line)]
            written = work / f"{mode}.sdc"
            if result.returncode != 0 or problems or not written.is_file():
                raise PadListError(f"sta on the {mode} SDC (exit {result.returncode}): "
                                   + ("; ".join(problems) or output.strip()[-400:] or "no SDC written"))
            budgets[mode] = read_written_sdc(written.read_text(), bits)
    return budgets


# Budget text

def number(value):
    return f"{value:g}"


def mode_phrase(entry):
    """One mode's budget at a pin, in the table's words."""
    if entry["case"] is not None:
        return f"held at {entry['case']}"
    parts = []
    if entry["clock"]:
        _, period, waveform = entry["clock"]
        edges = " and ".join(number(float(edge)) for edge in waveform)
        parts.append(f"clock, {number(period)} ns" + (f", edges at {edges} ns" if edges else ""))
    if any(check == "both" and not others for check, _, others in entry["false"]):
        return "not timed"
    delays = {}
    for kind, clock, side, value in entry["delays"]:
        delays.setdefault((kind, clock), {})[side] = value
    bounded = bool(entry["max_delay"])
    for (kind, clock), sides in sorted(delays.items()):
        low, high = sides.get("min"), sides.get("max")
        if bounded and low == high == 0:
            continue
        span = number(high) if low == high else f"{number(low)} to {number(high)}"
        parts.append(f"{kind} delay {span} ns on {clock}")
    for direction, value in entry["max_delay"]:
        parts.append(f"max delay {number(value)} ns {'to' if direction == 'to' else 'from'} the pin")
    for check, cycles, direction, others in entry["multicycle"]:
        if check in ("setup", "both"):
            parts.append(f"{cycles} cycles" + (f" {'from' if direction == 'to' else 'to'} {', '.join(others)}"
                                                 if others else ""))
    if any(check == "hold" and not others for check, _, others in entry["false"]):
        parts.append("no hold check")
    return ", ".join(parts) or "no constraint"


def timing_text(budgets, pin, modes):
    phrases = {}
    for mode, _ in modes:
        phrases.setdefault(mode_phrase(budgets[mode][pin]), []).append(mode)
    if len(phrases) == 1:
        return next(iter(phrases))
    return "; ".join(f"{' and '.join(names)}: {phrase}" for phrase, names in phrases.items())


def board_budget(budgets, pin, modes, direction):
    """Board load of an output or edge of an input, which every mode must agree on."""
    key = "load" if direction != "in" else "transition"
    values = {budgets[mode][pin][key] for mode, _ in modes}
    if len(values) != 1 or None in values:
        raise PadListError(f"{pin}: the modes give the {'board load' if key == 'load' else 'input edge'} "
                           f"as {sorted(values, key=str)}")
    return values.pop()


# Placed chip

def read_placed_pads(path):
    """Side, order and bond pad centre of every pad in a routed DEF."""
    if not path.is_file():
        raise PadListError(f"missing placed chip {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, flags=re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not (units and die and section):
        raise PadListError(f"{path}: no units, die area or components")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    cells = {}
    bonds = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             section.group(1), flags=re.M):
        name, master, x, y, _ = match.groups()
        name = name.replace("\\", "")
        bond = re.fullmatch(r"IO_BOND_(u_pad_\w+)\.u_cell", name)
        if bond:
            bonds[bond.group(1)] = (int(x) / scale, int(y) / scale, master)
        elif re.fullmatch(r"u_pad_\w+\.u_cell", name):
            cells[name.split(".")[0]] = master
    placed = {}
    for name, (x, y, master) in bonds.items():
        size = re.search(r"_(\d+)x(\d+)$", master)
        if not size:
            raise PadListError(f"{path}: bond pad master {master} has no size in its name")
        centre_x, centre_y = x + float(size.group(1)) / 2, y + float(size.group(2)) / 2
        edges = {"west": centre_x - x0, "east": x1 - centre_x, "south": centre_y - y0, "north": y1 - centre_y}
        side = min(edges, key=edges.get)
        placed[name] = {"side": side, "x": centre_x, "y": centre_y, "cell": cells.get(name)}
    for side in SIDES.values():
        members = sorted((pad for pad in placed.values() if pad["side"] == side),
                         key=lambda pad: pad["y"] if side in ("west", "east") else pad["x"])
        for order, pad in enumerate(members, start=1):
            pad["order"] = order
    return placed


# Pad list

def build(project, def_path=None):
    sides = read_ring(project)
    ports, pads = read_rtl(project)
    ringed = {name: side for side, names in sides.items() for name in names}
    absent = [name for name in ringed if name not in pads]
    if absent:
        raise PadListError(f"{RING} places {', '.join(absent)}, which {CHIP_RTL} lacks")
    unringed = [name for name in pads if name not in ringed]
    if unringed:
        raise PadListError(f"{CHIP_RTL} has {', '.join(unringed)}, which {RING} places on no side")

    libraries, modes = pad_libraries(project)
    facts, voltages = read_kit(libraries, {pad["cell"] for pad in pads.values()})
    budgets = run_timer(project, libraries, modes, ports)
    placed = read_placed_pads(def_path) if def_path else None

    rows = []
    for side, names in sides.items():
        for order, name in enumerate(names, start=1):
            pad = pads[name]
            cell = facts[pad["cell"]]
            row = {"side": side, "order": order, "instance": name, "cell": pad["cell"]}
            if cell["supply"]:
                if pad["pin"] is not None:
                    raise PadListError(f"{name}: supply cell {pad['cell']} connects chip pin {pad['pin']}")
                row.update(pad=name.removeprefix("u_pad_"), pin="", direction="supply",
                           supply=SUPPLY_NETS.get(cell["supply"], cell["supply"].upper()), drive_ma="",
                           board="", timing="")
            else:
                if pad["pin"] is None:
                    raise PadListError(f"{name}: {pad['cell']} reaches no chip pin")
                kit_direction = {"input": "in", "output": "out", "inout": "inout"}[cell["direction"]]
                rtl_direction = {"input": "in", "output": "out", "inout": "inout"}[pad["port_direction"]]
                if kit_direction != rtl_direction:
                    raise PadListError(f"{name}: {pad['cell']} is an {kit_direction} pad on {rtl_direction}put "
                                       f"port {pad['pin']}")
                board = board_budget(budgets, pad["pin"], modes, kit_direction)
                row.update(pad=pad["pin"], pin=pad["pin"],
                           direction=kit_direction + (", tri-state" if cell["tristate"] else ""),
                           supply=SUPPLY_NETS.get(cell["level"], str(cell["level"]).upper()),
                           drive_ma=number(cell["drive_ma"]) if cell["drive_ma"] else "",
                           board=f"{number(board)} pF load" if kit_direction == "out" else f"{number(board)} ns edge",
                           load_pf=number(board) if kit_direction == "out" else "",
                           edge_ns=number(board) if kit_direction == "in" else "",
                           timing=timing_text(budgets, pad["pin"], modes))
            if placed is not None:
                where = placed.get(name)
                if where is None:
                    raise PadListError(f"{def_path}: {name} has no bond pad")
                if (where["side"], where["order"]) != (side, order):
                    raise PadListError(f"{def_path}: {name} sits {where['side']} {where['order']}, "
                                       f"the ring source gives {side} {order}")
                if where["cell"] != pad["cell"]:
                    raise PadListError(f"{def_path}: {name} is {where['cell']}, the RTL gives {pad['cell']}")
                row.update(bond_x_um=f"{where['x']:.3f}", bond_y_um=f"{where['y']:.3f}")
            rows.append(row)
    if placed is not None:
        extra = sorted(set(placed) - set(ringed))
        if extra:
            raise PadListError(f"{def_path}: bond pads of {', '.join(extra)}, which the ring source lacks")
    return rows, voltages, modes


# Writers

def volts(value):
    text = f"{value:.2f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def supply_range(voltages, supply):
    if supply not in voltages:
        raise PadListError(f"the pad Liberty maps no voltage to {supply}")
    values = sorted(voltages[supply].values())
    typical = [value for corner, value in voltages[supply].items() if corner.startswith("typ")]
    nominal = typical[0] if typical else values[len(values) // 2]
    return f"{volts(nominal)} V ({volts(values[0])} to {volts(values[-1])} V)"


def write_csv(rows, path):
    columns = ["side", "order", "pad", "instance", "cell", "direction", "drive_ma", "supply", "load_pf", "edge_ns",
               "timing"]
    if rows and "bond_x_um" in rows[0]:
        columns += ["bond_x_um", "bond_y_um"]
    buffer = io.StringIO()
    writer = csv.DictWriter(buffer, fieldnames=columns, extrasaction="ignore", lineterminator="\n")
    writer.writeheader()
    for row in rows:
        writer.writerow({column: row.get(column, "") for column in columns})
    path.write_text(buffer.getvalue())


def render_rst(rows, voltages, modes):
    signal = [row for row in rows if row["direction"] != "supply"]
    counts = {}
    for row in rows:
        if row["direction"] == "supply":
            counts[row["supply"]] = counts.get(row["supply"], 0) + 1
    levels = sorted({row["supply"] for row in signal})
    summary = (
        f"The ring holds {len(rows)} pads: {len(signal)} signal pads, "
        f"{counts.get('VDD', 0) + counts.get('VSS', 0)} core supply pads ({counts.get('VDD', 0)} VDD and "
        f"{counts.get('VSS', 0)} VSS) and {counts.get('IOVDD', 0) + counts.get('IOVSS', 0)} I/O supply pads "
        f"({counts.get('IOVDD', 0)} IOVDD and {counts.get('IOVSS', 0)} IOVSS). VDD is "
        f"{supply_range(voltages, 'vdd')} and IOVDD {supply_range(voltages, 'iovdd')} over the kit's corners, "
        f"and every signal pad switches at {' and '.join(levels)}. The kit's cell is ``u_cell`` inside each "
        "instance. Order counts along the side, west and east from south to north, north and south from west "
        "to east. An output's board budget is the load it is timed into, and an input's the edge it is timed "
        f"with. Timing is given at the pin in each sign-off mode ({', '.join(mode for mode, _ in modes)}), with "
        "delays against the clock named."
    )
    lines = [
        ".. Generated by scripts/pad_list.py from the ring script, the chip RTL, the kit's pad Liberty and",
        "   the chip SDC; do not edit.",
        "",
        "Pad list",
        "--------",
        "",
        textwrap.fill(summary, width=78),
        "",
        ".. list-table:: Pads of gopak_chip",
        "   :header-rows: 1",
        "   :widths: 7 5 13 18 22 12 10 33",
        "",
        "   * - side",
        "     - order",
        "     - pad",
        "     - instance",
        "     - kit cell",
        "     - direction",
        "     - board",
        "     - timing at the pin",
    ]
    for row in rows:
        if row["direction"] == "supply":
            direction = f"{row['supply']} supply"
        else:
            direction = row["direction"] + (f", {row['drive_ma']} mA" if row["drive_ma"] else "")
        lines += [
            f"   * - {row['side']}",
            f"     - {row['order']}",
            f"     - ``{row['pad']}``",
            f"     - ``{row['instance']}``",
            f"     - ``{row['cell']}``",
            f"     - {direction}",
            f"     - {row['board']}" if row["board"] else "     -",
            f"     - {row['timing']}" if row["timing"] else "     -",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", type=Path, default=PROJECT, help="repository root to read the sources from")
    parser.add_argument("--rst", type=Path, help="write the table for the documents here")
    parser.add_argument("--csv", type=Path, help="write the pad list as CSV here")
    parser.add_argument("--def", dest="def_path", type=Path,
                        help="routed chip DEF: check side and order and add the bond pad centres to the CSV")
    args = parser.parse_args()
    if not (args.rst or args.csv):
        parser.error("name --rst, --csv or both")

    try:
        rows, voltages, modes = build(args.project.resolve(), args.def_path)
    except PadListError as error:
        print(f"FAIL  pad list: {error}")
        return 1

    if args.rst:
        args.rst.write_text(render_rst(rows, voltages, modes))
        print(f"wrote {args.rst}")
    if args.csv:
        write_csv(rows, args.csv)
        print(f"wrote {args.csv}")
    print(f"      {len(rows)} pads, {sum(row['direction'] != 'supply' for row in rows)} with a signal"
          + (f", side and order match {args.def_path}" if args.def_path else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
