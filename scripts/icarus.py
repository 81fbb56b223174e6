"""Icarus Verilog builds of gopak_chip with the kit's models, shared by the check scripts."""
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_DIR = KIT / "sg13g2_sram" / "verilog"
SRAM_CORE = SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
SRAM_MACROS = [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]


def kit_models(sram_core=SRAM_CORE):
    models = [
        KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    ]
    models += [SRAM_DIR / f"{macro}.v" for macro in SRAM_MACROS]
    models.append(sram_core)

    # The chip's layout netlist names the bond pads, which the kit gives no model
    models.append(PROJECT / "scripts" / "bondpad_70x70.v")
    return models


def defined_modules(path):
    text = Path(path).read_text()
    return set(re.findall(r"^\s*module\s+\\?([A-Za-z_][\w$]*)", text, re.MULTILINE))


def design_sources(filelist, netlists):
    """Netlists first, then every RTL file whose module no netlist defines."""
    replaced = set()
    for netlist in netlists:
        replaced |= defined_modules(netlist)

    sources = [Path(netlist).absolute() for netlist in netlists]
    for line in Path(filelist).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("#", "//")):
            continue
        path = PROJECT / line
        if path.stem not in replaced:
            sources.append(path)
    return sources


def shown(part):
    text = str(part)
    text = text.replace(f"{PROJECT}/", "")
    return text.replace(str(KIT.parent.parent), "$PDK_ROOT")


def run_logged(command, log):
    print(" ".join(shown(part) for part in command), flush=True)
    with open(log, "w") as stream:
        result = subprocess.run([str(part) for part in command], cwd=PROJECT,
                                stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def build(top, sources, image):
    """Compile a bench; stop the script with the compiler's errors if it fails."""
    image = Path(image)
    image.parent.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", image, *sources]
    code, output = run_logged(command, image.with_suffix(".compile.log"))
    if code != 0:
        errors = [line for line in output.splitlines() if "sorry:" not in line]
        print("\n".join(errors[-40:]))
        sys.exit(f"iverilog failed ({code}), see {image.with_suffix('.compile.log')}")


def simulate(image, log, plusargs=()):
    command = ["vvp", "-n", image, *plusargs]
    code, output = run_logged(command, log)
    return code, output
