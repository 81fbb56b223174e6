#!/usr/bin/env python3
"""Clock insertion delay, skew and clock-path slew of gopak_core from a routed database."""

import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
# Cell and memory Liberty as the flow and sign-off read them
FLOW_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
RCX_RULES = FLOW_HOME / "platforms" / "ihp-sg13g2" / "rcx_patterns.rules"
SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# Corner names of the standard cells, the SRAMs and the I/O pads
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_3p0V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p2V_3p3V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_3p6V_m40C"),
}

# Pad delay as the chip's timing takes it: the board's 1 ns edge into the
# input pad, 0.1 pF on its core side, the rising edge that every flop and
# SRAM takes, and the 5% derate.
PAD_TCL = """
read_liberty {lib}
set netlist [open {netlist} w]
puts $netlist "module pad (input pad, output core); sg13g2_IOPadIn u_pad (.pad(pad), .p2c(core)); endmodule"
close $netlist
read_verilog {netlist}
link_design pad
set_input_transition 1.0 [get_ports pad]
set_load 0.1 [get_ports core]
set path [find_timing_paths -from [get_ports pad] -rise_to [get_ports core] -path_delay max -unconstrained]
puts "PAD [expr {{ [sta::time_sta_ui [$path data_arrival_time]] * 1.05 }}]"
"""

EXTRACT_TCL = """
read_db {odb}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {rules}
write_spef {spef}
"""

# Clock network walk. Pins that are register clocks (flops and SRAM clock
# pins) end a branch. Every other cell is crossed from its input to its
# outputs. The first cell of the clock control that is neither a buffer nor
# an inverter names the branch (a root clock gate or the SPI clock mux); the
# clock gates from synthesis stay inside the always-on branch.
TREE_TCL = """
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_db {odb}
{parasitics}

# Clock-path slew limits of the SDC
set ::clock_slew_limits {{}}
rename set_max_transition gopak_set_max_transition
proc set_max_transition {{ args }} {{
  if {{ [lsearch -exact $args -clock_path] >= 0 }} {{
    set positional {{}}
    foreach arg $args {{
      if {{ [string index $arg 0] ne "-" }} {{
        lappend positional $arg
      }}
    }}
    set clocks {{}}
    foreach object [lindex $positional 1] {{
      lappend clocks [get_name $object]
    }}
    lappend ::clock_slew_limits [list [lindex $positional 0] $clocks]
  }}
  uplevel 1 [list gopak_set_max_transition {{*}}$args]
}}

set ::clock_tree_built 1
source {sdc}
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

foreach limit $::clock_slew_limits {{
  puts "LIMIT\\t[lindex $limit 0]\\t[join [lindex $limit 1] ,]"
}}

proc pin_slew {{ pin }} {{
  return [expr {{ max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }}]
}}

foreach clock [all_clocks] {{
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {{
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    set queue [list [list [get_nets [$port_net getName]] always-on]]
    puts "SLEW\\t$clock_name\\t[get_full_name $source]\\t[pin_slew $source]"
    while {{ [llength $queue] > 0 }} {{
      set next {{}}
      foreach item $queue {{
        lassign $item net branch
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {{
          set pin_clocks {{}}
          foreach pin_clock [get_property $pin clocks] {{
            lappend pin_clocks [get_name $pin_clock]
          }}
          if {{ [lsearch -exact $pin_clocks $clock_name] < 0 }} {{
            continue
          }}
          set arrival [get_property $pin arrival_max_rise]
          puts "SLEW\\t$clock_name\\t[get_full_name $pin]\\t[pin_slew $pin]"
          if {{ [get_property $pin is_register_clock] }} {{
            puts "SINK\\t$clock_name\\t$branch\\t[get_full_name $pin]\\t$arrival"
            continue
          }}
          set cell [get_cells -of_objects $pin]
          set lib_cell [get_lib_cells -of_objects $cell]
          set cell_branch $branch
          if {{ $branch eq "always-on" && [string match u_clock_ctrl.* [get_full_name $cell]]
                && ![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter] }} {{
            set cell_branch [get_full_name $cell]
          }}
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {{
            set output_net [get_nets -quiet -of_objects $output]
            if {{ $output_net ne "" }} {{
              puts "SLEW\\t$clock_name\\t[get_full_name $output]\\t[pin_slew $output]"
              lappend next [list $output_net $cell_branch]
            }}
          }}
        }}
      }}
      set queue $next
    }}
  }}
}}
"""


def openroad(script, threads, log, tool="openroad"):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    command = [tool, "-no_splash", "-exit", path]
    if tool == "openroad":
        command[1:1] = ["-no_init", "-threads", str(threads)]
    result = subprocess.run(command, capture_output=True, text=True)
    os.unlink(path)
    if log:
        Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"{tool} failed ({result.returncode}):\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return result.stdout


def pad_delay(corner, work):
    lib = KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{CORNERS[corner][2]}.lib"
    script = PAD_TCL.format(lib=lib, netlist=work / f"pad_{corner}.v")
    for line in openroad(script, 1, None, tool="sta").splitlines():
        if line.startswith("PAD "):
            return float(line.split()[1])
    sys.exit(f"no pad delay at corner {corner}")


def measure(odb, spef, corner, mode, sdc_dir, threads, log, estimate="placement"):
    cells, srams, _ = CORNERS[corner]
    libs = [FLOW_LIB / f"sg13g2_stdcell_{cells}.lib"]
    libs += [FLOW_LIB / f"{name}_{srams}.lib" for name in SRAMS]
    if spef:
        parasitics = f"read_spef {spef}"
    else:
        parasitics = f"source {FLOW_HOME}/platforms/ihp-sg13g2/setRC.tcl\nestimate_parasitics -{estimate}"
    script = TREE_TCL.format(libs=" ".join(str(lib) for lib in libs), odb=odb, parasitics=parasitics,
                             sdc=Path(sdc_dir) / f"gopak_core.{mode}.sdc")
    sinks, slews, limits = [], {}, []
    for line in openroad(script, threads, log).splitlines():
        fields = line.split("\t")
        if fields[0] == "SINK":
            sinks.append((fields[1], fields[2], fields[3], float(fields[4])))
        elif fields[0] == "SLEW":
            slews[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "LIMIT":
            limits.append((float(fields[1]), fields[2].split(",") if fields[2] else []))
    return sinks, slews, limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=str(PROJECT / "build/gopak_core/final.odb"))
    parser.add_argument("--spef", action="append", default=[], metavar="[CORNER=]FILE",
                        help="parasitics, for every corner or for one; extracted from the database if absent")
    parser.add_argument("--estimate", choices=["placement", "global_routing"],
                        help="estimated parasitics in place of extraction, for a database before detailed routing")
    parser.add_argument("--sdc-dir", default=str(PROJECT / "constraints"))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--clock", default="clk", help="clock held to the insertion and skew limits")
    parser.add_argument("--pad-delay-ns", type=float, help="chip pad delay, at every corner")
    parser.add_argument("--ring-wire-ns", type=float, default=0.1, help="wire from the pad to the partition pin")
    parser.add_argument("--insertion-max-ns", type=float, default=3.5)
    parser.add_argument("--skew-max-ns", type=float, default=0.7)
    parser.add_argument("--clock-slew-max-ns", type=float, help="clock-path slew limit in place of the SDC's")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--log-dir", help="keep each OpenROAD log here")
    args = parser.parse_args()

    work = Path(tempfile.mkdtemp(prefix="clock_tree_"))
    spefs = {}
    for item in args.spef:
        corner, _, path = item.rpartition("=")
        for name in ([corner] if corner else args.corners):
            spefs[name] = path
    if args.estimate:
        spefs = {name: None for name in args.corners}
    elif len(spefs) < len(args.corners):
        extracted = work / "extracted.spef"
        openroad(EXTRACT_TCL.format(odb=args.odb, rules=RCX_RULES, spef=extracted), args.threads, None)
        for name in args.corners:
            spefs.setdefault(name, str(extracted))

    jobs = [(corner, mode) for corner in args.corners for mode in args.modes]
    log_dir = Path(args.log_dir) if args.log_dir else None
    if log_dir:
        log_dir.mkdir(parents=True, exist_ok=True)
    sessions = max(1, min(len(jobs), args.threads))
    with ThreadPoolExecutor(max_workers=sessions) as pool:
        pads = {corner: pool.submit(pad_delay, corner, work) for corner in args.corners}
        runs = {job: pool.submit(measure, args.odb, spefs[job[0]], job[0], job[1], args.sdc_dir, 1,
                                 log_dir / f"{job[0]}_{job[1]}.log" if log_dir else None, args.estimate)
                for job in jobs}
        pads = {corner: future.result() for corner, future in pads.items()}
        runs = {job: future.result() for job, future in runs.items()}

    misses = []
    for (corner, mode), (sinks, slews, limits) in runs.items():
        pad = args.pad_delay_ns if args.pad_delay_ns is not None else pads[corner]
        chip = pad + args.ring_wire_ns
        print(f"\n{corner} corner, {mode} mode: pad {pad:.3f} ns and ring wire {args.ring_wire_ns:.3f} ns "
              f"ahead of the core's {args.clock} pin")
        print(f"  {'clock':8} {'branch':36} {'sinks':>6} {'min (ns)':>9} {'max (ns)':>9} {'skew (ns)':>9}")
        for clock in sorted({sink[0] for sink in sinks}):
            branches = {}
            for _, branch, _, arrival in (sink for sink in sinks if sink[0] == clock):
                branches.setdefault(branch, []).append(arrival)
            for branch, arrivals in sorted(branches.items()):
                print(f"  {clock:8} {branch:36} {len(arrivals):6d} {min(arrivals):9.3f} {max(arrivals):9.3f} "
                      f"{max(arrivals) - min(arrivals):9.3f}")
        arrivals = [sink[3] for sink in sinks if sink[0] == args.clock]
        if not arrivals:
            misses.append(f"{corner} {mode}: no sink on clock {args.clock}")
            continue
        latest = max(arrivals)
        insertion = latest + chip
        skew = latest - min(arrivals)
        worst = max((sink for sink in sinks if sink[0] == args.clock), key=lambda sink: sink[3])
        print(f"  {args.clock} insertion in the core {latest:.3f} ns, from the pad {insertion:.3f} ns "
              f"(limit {args.insertion_max_ns:.3f}), latest at {worst[2]}")
        print(f"  {args.clock} skew {skew:.3f} ns over {len(arrivals)} sinks (limit {args.skew_max_ns:.3f})")
        if insertion > args.insertion_max_ns:
            misses.append(f"{corner} {mode}: insertion {insertion:.3f} ns over {args.insertion_max_ns:.3f}")
        if skew > args.skew_max_ns:
            misses.append(f"{corner} {mode}: skew {skew:.3f} ns over {args.skew_max_ns:.3f}")

        if args.clock_slew_max_ns is not None:
            limits = [(args.clock_slew_max_ns, [])]
        for limit, clocks in limits:
            checked = {key: slew for key, slew in slews.items() if not clocks or key[0] in clocks}
            over = sorted(((slew, pin) for (_, pin), slew in checked.items() if slew > limit), reverse=True)
            highest = max(checked.values(), default=0.0)
            print(f"  clock-path slew, {len(checked)} pins of {','.join(clocks) or 'every clock'}: "
                  f"highest {highest:.3f} ns (limit {limit:.3f})")
            for slew, pin in over[:10]:
                print(f"    over: {pin} {slew:.3f} ns")
            if over:
                misses.append(f"{corner} {mode}: {len(over)} clock pins over the slew limit of {limit:.3f} ns")
        if not limits:
            print("  clock-path slew: the SDC sets no limit")

    print()
    for miss in misses:
        print(f"FAIL {miss}")
    print("clock tree: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
