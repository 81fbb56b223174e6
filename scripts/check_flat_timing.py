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
CORE_INSTANCE = "u_core"

# Corner name, standard cells, pads, memories
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

SESSION = r"""
cd $project
source constraints/gopak_chip.$mode.sdc

# Exceptions inside the core
# The chip's constraints time u_core by its Liberty view, which holds neither
# the SPI clock mux nor the paths between clk and spi_sck. We add them as the
# core's own constraints have them.
if {$mode ne "shift"} {
  set_disable_timing -from A1 -to X [get_cells u_core/u_clock_ctrl.u_spi_mux.u_cell]
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
  set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
}

if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_spef $spef

# Leaf pins that a pin drives, on its flat net
proc flat_loads {pin} {
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return [list - {}]
  }
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend loads [get_full_name $other]
    }
  }
  $pins finish
  return [list [get_full_name $net] $loads]
}

# Annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts "ANNOTATION\n$annotation\nEND_ANNOTATION"
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts "DRIVER\t$name\t?\t"
    } else {
      lassign [flat_loads $pin] net loads
      puts "DRIVER\t$name\t$net\t[join $loads { }]"
    }
  }
}

# Setup checks, with the fanout of each unclocked register
with_output_to_variable setup_check { check_setup -verbose }
puts "CHECK_SETUP\n$setup_check\nEND_CHECK_SETUP"
set section ""
foreach line [split $setup_check "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ unclocked register/latch pins?} $line]} {
    set section unclocked
    continue
  }
  if {[regexp {^\S} $line]} {
    set section ""
  }
  if {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    set fanout ?
    if {$pin ne "NULL"} {
      set fanout 0
      set pins [[$pin instance] pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_driver]} {
          incr fanout [llength [lindex [flat_loads $other] 1]]
        }
      }
      $pins finish
    }
    puts "UNCLOCKED\t$name\t$fanout"
  }
}

foreach delay {max min} {
  report_worst_slack -$delay -digits 3
  report_tns -$delay -digits 3
}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
"""


class SpefError(Exception):
    pass


# SPEF join
# OpenSTA times a driver with the parasitics of its own level's net. With the
# core's SPEF read under -path, each half of a net that crosses u_core's pins
# then stands alone, so the clk pad sees neither the core's wire nor its root
# buffer, and a core output buffer neither the ring wiring nor the pad. We
# join both levels' extraction into one flat SPEF, meeting at each core pin.
HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
CORE_NODE_BASE = 10_000_000
JUNCTION_BASE = 9_000_000


def spef_items(path):
    section = "header"
    block = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            keyword = text.split(None, 1)[0]
            if block is not None:
                if keyword not in ("*CONN", "*CAP", "*RES", "*END", "*I", "*P") and not keyword[0].isdigit():
                    raise SpefError(f"{path} line {number}: {keyword} inside a net is not read")
                block.append(text)
                if keyword == "*END":
                    yield "net", block
                    block = None
            elif keyword == "*D_NET":
                block = [text]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword in ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE", "*POWER_NETS", "*GROUND_NETS"):
                raise SpefError(f"{path} line {number}: {keyword} is not read")
            elif section == "header":
                yield "header", text
            elif section == "map":
                fields = text.split(None, 1)
                if len(fields) != 2 or not fields[0].startswith("*"):
                    raise SpefError(f"{path} line {number}: unread name map entry")
                yield "map", fields
            else:
                yield "port", text
    if block is not None:
        raise SpefError(f"{path}: net {block[0]} has no *END")


def header_keys(lines, path):
    keys = {}
    for line in lines:
        keyword, _, value = line.partition(" ")
        keys[keyword] = value.strip()
    missing = [key for key in HEADER_KEYS if key not in keys]
    if missing:
        raise SpefError(f"{path}: no {', '.join(missing)} in the header")
    return keys


def net_parts(block, rename):
    """Total capacitance, connections, ground caps, coupling caps and resistors of a net block."""
    total = float(block[0].split()[2])
    connections, ground, coupling, resistors = [], {}, [], []
    section = None
    for line in block[1:]:
        fields = line.split()
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif fields[0] in ("*I", "*P"):
            connections.append((fields[0], fields[1], fields[2:]))
        elif section == "*CAP" and len(fields) == 3:
            node = rename(fields[1])
            ground[node] = ground.get(node, 0.0) + float(fields[2])
        elif section == "*CAP" and len(fields) == 4:
            coupling.append((rename(fields[1]), rename(fields[2]), fields[3]))
        elif section == "*RES" and len(fields) == 4:
            resistors.append((rename(fields[1]), rename(fields[2]), fields[3]))
        else:
            raise SpefError(f"unread line in net {block[0]}: {line}")
    return total, connections, ground, coupling, resistors


def write_net(stream, name, total, connections, ground, coupling, resistors):
    lines = [f"*D_NET {name} {total:.6g}", "*CONN"]
    lines += [" ".join([kind, node, *rest]) for kind, node, rest in connections]
    lines.append("*CAP")
    number = 0
    for node, value in ground.items():
        number += 1
        lines.append(f"{number} {node} {value:.6g}")
    for first, second, value in coupling:
        number += 1
        lines.append(f"{number} {first} {second} {value}")
    lines.append("*RES")
    lines += [f"{number} {first} {second} {value}" for number, (first, second, value) in enumerate(resistors, 1)]
    lines.append("*END\n\n")
    stream.write("\n".join(lines))


def merge_spef(chip_path, core_path, instance, out_path):
    """Write one flat SPEF of the chip with the core's extraction under instance, joined at the core's pins."""
    chip = {"header": [], "map": [], "port": [], "net": []}
    for kind, item in spef_items(chip_path):
        chip[kind].append(item)
    chip_keys = header_keys(chip["header"], chip_path)

    # Core: header, names and the nets on its ports
    core_header, core_map, core_ports, core_port_nets = [], {}, set(), {}
    for kind, item in spef_items(core_path):
        if kind == "header":
            core_header.append(item)
        elif kind == "map":
            core_map[item[0]] = item[1]
        elif kind == "port":
            core_ports.add(item.split()[0])
        else:
            ports = [line.split()[1] for line in item if line.startswith("*P ")]
            if ports:
                core_port_nets[item[0].split()[1]] = (ports, item)
    core_keys = header_keys(core_header, core_path)
    for key in HEADER_KEYS:
        if chip_keys[key] != core_keys[key]:
            raise SpefError(f"{key} differs: {chip_keys[key]} in {chip_path}, {core_keys[key]} in {core_path}")
    divider = chip_keys["*DIVIDER"]
    delimiter = chip_keys["*DELIMITER"]

    # The core instance and its pins in the chip's nets
    instance_token = next((index for index, name in chip["map"] if name == instance), instance)
    pin_prefix = instance_token + delimiter
    chip_net_of_port = {}
    for block in chip["net"]:
        for line in block:
            fields = line.split()
            if fields[0] == "*I" and fields[1].startswith(pin_prefix):
                port = fields[1][len(pin_prefix):]
                if port in chip_net_of_port:
                    raise SpefError(f"core pin {port} lies on two nets of {chip_path}")
                chip_net_of_port[port] = block[0].split()[1]
    if not chip_net_of_port:
        raise SpefError(f"{chip_path} has no net on a pin of {instance}")

    junction = {port: f"{net}{delimiter}{JUNCTION_BASE + number}"
                for number, (port, net) in enumerate(sorted(chip_net_of_port.items()))}
    merged_core_net = {}
    for core_net, (ports, _) in core_port_nets.items():
        chip_nets = {chip_net_of_port[port] for port in ports if port in chip_net_of_port}
        if len(chip_nets) > 1:
            raise SpefError(f"core net {core_map.get(core_net, core_net)} joins chip nets {sorted(chip_nets)}")
        if chip_nets:
            merged_core_net[core_net] = chip_nets.pop()
    shift = max((int(index[1:]) for index, _ in chip["map"]), default=0)

    def chip_node(token):
        if token.startswith(pin_prefix) and token[len(pin_prefix):] in junction:
            return junction[token[len(pin_prefix):]]
        return token

    def core_node(token):
        if token.startswith("*"):
            index, found, rest = token.partition(delimiter)
            if index in merged_core_net and found:
                if not rest.isdigit():
                    raise SpefError(f"node {token} of core net {core_map.get(index, index)} is not net:number")
                return f"{merged_core_net[index]}{delimiter}{CORE_NODE_BASE + int(rest)}"
            return f"*{int(index[1:]) + shift}{found}{rest}"
        if token in junction:
            return junction[token]
        if token in core_ports:
            return pin_prefix + token
        return instance + divider + token

    with open(out_path, "w") as stream:
        stream.write("\n".join(chip["header"]) + "\n\n*NAME_MAP\n")
        stream.write("".join(f"{index} {name}\n" for index, name in chip["map"]))
        stream.write("".join(f"*{int(index[1:]) + shift} {instance}{divider}{name}\n" for index, name in core_map.items()))
        stream.write("\n*PORTS\n" + "".join(f"{line}\n" for line in chip["port"]) + "\n")

        # Chip nets, with the core's half of each net that crosses its pins
        core_halves = {}
        for core_net, chip_net in merged_core_net.items():
            core_halves.setdefault(chip_net, []).append(core_port_nets[core_net][1])
        for block in chip["net"]:
            name = block[0].split()[1]
            total, connections, ground, coupling, resistors = net_parts(block, chip_node)
            connections = [(kind, node, rest) for kind, node, rest in connections
                           if not (node.startswith(pin_prefix) and node[len(pin_prefix):] in junction)]
            for half in core_halves.get(name, []):
                half_total, half_connections, half_ground, half_coupling, half_resistors = net_parts(half, core_node)
                total += half_total
                connections += [(kind, core_node(node), rest) for kind, node, rest in half_connections if kind == "*I"]
                for node, value in half_ground.items():
                    ground[node] = ground.get(node, 0.0) + value
                coupling += half_coupling
                resistors += half_resistors
            write_net(stream, name, total, connections, ground, coupling, resistors)

        # Core nets
        for kind, block in spef_items(core_path):
            if kind != "net":
                continue
            name = block[0].split()[1]
            if name in merged_core_net:
                continue
            total, connections, ground, coupling, resistors = net_parts(block, core_node)
            connections = [("*I" if kind == "*P" else kind, core_node(node), rest) for kind, node, rest in connections]
            write_net(stream, core_node(name), total, connections, ground, coupling, resistors)
    return len(merged_core_net)


# Standard cells by the flow's copy of the kit's Liberty, which sign-off reads
# as well, so that paths inside the core compare with the core's sign-off. The
# copy in PDK_ROOT is a later revision with slower tables at the slow corner.
def libraries(corner, kit_cells=False):
    names = CORNERS[corner]
    cells = KIT / "sg13g2_stdcell" / "lib" if kit_cells else FLOW_LIB
    paths = [cells / f"sg13g2_stdcell_{names[1]}.lib",
             KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{names[2]}.lib"]
    return paths + [FLOW_LIB / f"{macro}_{names[3]}.lib" for macro in SRAM_MACROS]


def revision(path):
    """The revision that a Liberty file states in its header."""
    if path.suffix != ".lib" or not path.is_file():
        return ""
    with open(path) as stream:
        match = re.search(r"revision\s*:\s*\"\$Revision:\s*(\S+)", stream.read(4096))
    return f" (revision {match.group(1)})" if match else ""


def session(mode, corner, spef, args, work):
    tcl = work / f"{mode}_{corner}.tcl"
    head = [f"read_liberty {path}" for path in libraries(corner, args.kit_liberty)]
    head += [f"read_verilog {args.core_netlist.absolute()}", f"read_verilog {args.chip_netlist.absolute()}",
             "link_design gopak_chip", f"set project {PROJECT}", f"set mode {mode}", f"set spef {spef}",
             f"set propagated {0 if args.ideal_clocks else 1}"]
    tcl.write_text("\n".join(head) + "\n" + SESSION)
    log = work / f"{mode}_{corner}.log"
    with open(log, "w") as stream:
        code = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(tcl)], cwd=work,
                              stdout=stream, stderr=subprocess.STDOUT).returncode
    return mode, corner, code, log


def wire_free_nets(def_path):
    """Names of the DEF's nets that carry no wire."""
    free, name, wired = set(), None, False
    section = None
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith(("SPECIALNETS", "NETS")):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section != "nets" or not text:
                continue
            if text.startswith("- "):
                name, wired = text.split()[1].replace("\\", ""), False
            if re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD|NOSHIELD|RECT|POLYGON|VIA)\b", text):
                wired = True
            if text.endswith(";") and name is not None:
                if not wired:
                    free.add(name)
                name = None
    return free


def worst_paths(text):
    """Startpoint, endpoint and check of the worst reported path of each path type."""
    paths = {}
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.MULTILINE)[1:]:
        start = re.match(r"Startpoint: (\S+)", block)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        group = re.search(r"^Path Group: (.+)$", block, re.MULTILINE)
        kind = re.search(r"^Path Type: (max|min)$", block, re.MULTILINE)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \(", block, re.MULTILINE)
        if start and end and group and kind and slack and float(slack.group(1)) < paths.get(kind.group(1), (float("inf"),))[0]:
            paths[kind.group(1)] = (float(slack.group(1)), f"{start.group(1)} to {end.group(1)}, group {group.group(1)}")
    return {kind: path for kind, (_, path) in paths.items()}


def judge(mode, corner, code, log, bonded):
    """PASS and FAIL lines of one session."""
    text = log.read_text()
    lines = []
    paths = worst_paths(text)
    worst = dict(re.findall(r"^worst slack (max|min) (\S+)$", text, re.MULTILINE))
    total = dict(re.findall(r"^tns (max|min) (\S+)$", text, re.MULTILINE))
    annotation = re.search(r"^ANNOTATION\n(.*?)^END_ANNOTATION", text, re.MULTILINE | re.DOTALL)
    setup_check = re.search(r"^CHECK_SETUP\n(.*?)^END_CHECK_SETUP", text, re.MULTILINE | re.DOTALL)
    if code != 0 or len(worst) != 2 or len(total) != 2 or annotation is None or setup_check is None:
        return [f"FAIL  {mode} {corner}: OpenSTA stopped ({code}) or gave no slack, see {log}"]

    for delay, check in (("max", "setup"), ("min", "hold")):
        if worst[delay] == "INF":
            lines.append(f"FAIL  {check} {mode} {corner}: no constrained path")
            continue
        slack = float(worst[delay])
        wns = min(0.0, slack)
        lines.append(f"{'PASS' if wns >= 0.0 else 'FAIL'}  {check} {mode} {corner}: worst slack {slack:.3f} ns, "
                     f"WNS {wns:.3f} ns, TNS {float(total[delay]):.3f} ns, {paths.get(delay, 'no path reported')}")

    # Parasitics on every loaded net
    # A driver without parasitics passes only where nothing loads it (spare
    # and clock-tree load cells), or where the chip's layout has no wire on its
    # net. That is the case for each net from a die pin to its pad, since the
    # bond pad lies on the pad's own pin.
    report = annotation.group(1)
    counts = dict((kind, int(count)) for count, kind in
                  re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", report, re.MULTILINE))
    drivers = re.findall(r"^DRIVER\t(.*)\t(.*)\t(.*)$", text, re.MULTILINE)
    problems, partial = [], []
    if set(counts) == {"unannotated", "partially unannotated"}:
        partial = re.findall(r"^ (\S+)$", report.split("partially unannotated drivers", 1)[1], re.MULTILINE)
    if set(counts) != {"unannotated", "partially unannotated"} or len(drivers) != counts["unannotated"] \
            or len(partial) != counts["partially unannotated"]:
        problems.append(f"unread annotation report ({counts}, {len(drivers)} drivers listed)")
    unloaded = [name for name, net, loads in drivers if net == "-" or (net != "?" and not loads)]
    on_pads = [name for name, net, loads in drivers if loads and net.replace("\\", "") in bonded]
    missing = [f"{name} on {net}" for name, net, loads in drivers if name not in unloaded + on_pads]
    if missing:
        problems.append(f"{len(missing)} loaded nets without parasitics: {', '.join(missing[:5])}")
    if partial:
        problems.append(f"{len(partial)} drivers with loads off their parasitics: {', '.join(partial[:5])}")
    lines.append(f"{'FAIL' if problems else 'PASS'}  parasitics {mode} {corner}: {len(unloaded)} unloaded drivers, "
                 f"{len(on_pads)} pad nets without wire, {len(missing)} loaded nets and "
                 f"{len(partial)} partial nets unannotated{''.join(f'; {problem}' for problem in problems)}")

    # Nothing unclocked that drives anything, nothing unconstrained
    unclocked = re.findall(r"^UNCLOCKED\t(.*)\t(.*)$", text, re.MULTILINE)
    spare = [name for name, fanout in unclocked if fanout == "0"]
    driving = [name for name, fanout in unclocked if fanout != "0"]
    problems = []
    for line in setup_check.group(1).splitlines():
        count = re.search(r"There (?:is|are) (\d+) unclocked register/latch pins?", line)
        if count and int(count.group(1)) == len(unclocked) and not driving:
            continue
        if re.match(r"^(Warning|Error)", line):
            problems.append(line.removeprefix("Warning: "))
    problems += [f"unclocked register drives logic: {name}" for name in driving[:5]]
    problems += re.findall(r"^Error: .*$", text, re.MULTILINE)
    lines.append(f"{'FAIL' if problems else 'PASS'}  setup check {mode} {corner}: "
                 f"{'; '.join(problems[:4]) if problems else 'clean'}"
                 f"{f', {len(spare)} unclocked registers without fanout' if spare else ''}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-netlist", type=Path, default=SIGNOFF / "gopak_chip" / "layout" / "final.v")
    parser.add_argument("--chip-def", type=Path, default=SIGNOFF / "gopak_chip" / "layout" / "final.def")
    parser.add_argument("--core-netlist", type=Path, default=SIGNOFF / "gopak_core" / "layout" / "final.v")
    for corner, names in CORNERS.items():
        for level in ("chip", "core"):
            parser.add_argument(f"--{level}-spef-{corner}", type=Path,
                                default=SIGNOFF / f"gopak_{level}" / "parasitics" / f"{names[0]}.spef")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="before the clock tree is built: a figure only, so the check fails whatever the slack")
    parser.add_argument("--kit-liberty", action="store_true",
                        help="standard cells by the Liberty revision in PDK_ROOT rather than the flow's and sign-off's copy")
    parser.add_argument("--work", type=Path, default=PROJECT / "build" / "own_checks" / "flat")
    args = parser.parse_args()

    # Inputs
    inputs = [("chip netlist", args.chip_netlist), ("chip layout", args.chip_def), ("core netlist", args.core_netlist)]
    for corner in CORNERS:
        inputs += [(f"chip parasitics, {corner}", getattr(args, f"chip_spef_{corner}")),
                   (f"core parasitics, {corner}", getattr(args, f"core_spef_{corner}"))]
    inputs += [(f"constraints, {mode}", PROJECT / "constraints" / f"gopak_chip.{mode}.sdc") for mode in args.modes]
    inputs += [(f"library, {corner}", path) for corner in CORNERS for path in libraries(corner, args.kit_liberty)]
    for what, path in inputs:
        print(f"{what}: {path}{revision(path)}")
    missing = [f"{what} {path}" for what, path in inputs if not Path(path).is_file()]
    for item in missing:
        print(f"FAIL  missing input: {item}")
    if missing:
        return 1
    if args.ideal_clocks:
        print("note: ideal clocks, so these figures are no sign-off result and the check fails")

    work = args.work.absolute()
    work.mkdir(parents=True, exist_ok=True)

    # One flat SPEF a corner
    spefs = {}
    for corner in CORNERS:
        spefs[corner] = work / f"gopak_chip_{corner}.spef"
        try:
            joined = merge_spef(getattr(args, f"chip_spef_{corner}"), getattr(args, f"core_spef_{corner}"),
                                CORE_INSTANCE, spefs[corner])
        except (SpefError, OSError, ValueError, IndexError) as error:
            print(f"FAIL  parasitics, {corner}: {error}")
            return 1
        print(f"parasitics, {corner}: {spefs[corner]} ({joined} core nets joined to the chip's at {CORE_INSTANCE})")
    bonded = wire_free_nets(args.chip_def)

    jobs = [(mode, corner) for mode in args.modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda job: session(*job, spefs[job[1]], args, work), jobs))

    failures = 0
    for result in results:
        for line in judge(*result, bonded):
            failures += line.startswith("FAIL")
            print(line)
    return 1 if failures or args.ideal_clocks else 0


if __name__ == "__main__":
    sys.exit(main())
