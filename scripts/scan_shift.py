#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
LIBERTY = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
]
MACRO_MODELS = ["tb/macros/fakeregfile_128x64.v", "tb/macros/fakeram7_256x256.v"]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def liberty_cells(text):
    cells = {}
    cell = None
    pin = None
    block = None
    depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            if depth == 1 and kind == "cell":
                cell = {"name": name, "pins": {}, "ff": None, "gate": False}
                cells[name] = cell
            elif depth == 2 and cell is not None and kind == "pin":
                pin = {"direction": None, "function": None}
                cell["pins"][name] = pin
            elif depth == 2 and cell is not None and kind == "ff":
                block = {"names": [part.strip() for part in name.split(",")]}
                cell["ff"] = block
        elif cell is not None:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if attribute:
                key, value = attribute.groups()
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif depth == 3 and pin is not None and key in ("direction", "function"):
                    pin[key] = value.strip()
                elif depth == 3 and block is not None and key in ("clocked_on", "next_state"):
                    block[key] = value.strip()
        depth += line.count("{") - line.count("}")
        if depth <= 2:
            pin = None
            block = None
        if depth <= 1:
            cell = None
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\)\s*\(", ") & (", text)


def model(cell):
    pins = {name: pin for name, pin in cell["pins"].items() if pin["direction"] in ("input", "output")}
    ports = sorted(pins)
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for name in ports:
        lines.append(f"  {pins[name]['direction']} {name};")
    if cell["gate"]:
        if not cell["gate"].startswith("latch_posedge"):
            raise SystemExit(f"scan shift: no model for clock gate {cell['name']} ({cell['gate']})")
        enables = [name for name in ports if pins[name]["direction"] == "input" and name != "CLK"]
        outputs = [name for name in ports if pins[name]["direction"] == "output"]
        lines.append("  reg IQ;")
        lines.append(f"  always @(CLK or {' or '.join(enables)})")
        lines.append("    if (!CLK)")
        lines.append(f"      IQ = {' | '.join(enables)};")
        lines.append(f"  assign {outputs[0]} = CLK & IQ;")
    elif cell["ff"]:
        state, inverse = cell["ff"]["names"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @(posedge {cell['ff']['clocked_on']})")
        lines.append(f"    {state} <= {expression(cell['ff']['next_state'])};")
    for name in ports:
        pin = pins[name]
        if pin["direction"] == "output" and not cell["gate"]:
            if not pin["function"]:
                raise SystemExit(f"scan shift: {cell['name']}/{name} has no function in the Liberty")
            lines.append(f"  assign {name} = {expression(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/nel/3_place.odb")
    parser.add_argument("--netlist", help="a netlist to shift through in place of one written from the odb")
    parser.add_argument("--chains", default="build/nel/reports/scan_chains.txt")
    parser.add_argument("--work", default="build/nel/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # netlist of the placed design
    if args.netlist:
        netlist = Path(args.netlist)
    else:
        netlist = work / "nel_place.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {args.odb}\nwrite_verilog {netlist}\n")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                       check=True, stdout=subprocess.DEVNULL)
    text = netlist.read_text()

    # lengths the stitch reported
    lengths = {}
    for match in re.finditer(r"^chain (\d+) \S+ (\d+) flops$", Path(args.chains).read_text(), re.M):
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(8)):
        raise SystemExit(f"scan shift: {args.chains} does not list chains 0 to 7")

    # cell models from the kit's Liberty, the macros from their own models
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M))
    known = {}
    for vt in ("LVT", "SLVT"):
        for name in LIBERTY:
            known.update(liberty_cells(read_text(PLATFORM / "lib/NLDM" / name.format(vt=vt))))
    # taps and other cells without pins carry no logic
    connected = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\((?!\s*\);)", text, re.M))
    missing = sorted(connected - set(known))
    if missing:
        raise SystemExit(f"scan shift: no Liberty for {' '.join(missing)}")
    models = [model(known[name]) if name in known else f"module {name};\nendmodule\n" for name in sorted(used)]
    cells = work / "cells.v"
    cells.write_text("".join(models))

    # compile and shift
    simulation = work / "scan_shift.vvp"
    subprocess.run(["iverilog", "-g2005", "-o", str(simulation), "-s", "scan_shift_tb",
                    str(cells), *MACRO_MODELS, str(netlist), "tests/scan_shift_tb.v"], check=True)
    plusargs = [f"+length{number}={length}" for number, length in sorted(lengths.items())]
    result = subprocess.run(["vvp", "-n", str(simulation), f"+seed={args.seed}", *plusargs],
                            capture_output=True, text=True)
    report = [line for line in result.stdout.splitlines() if re.match(r"(pass|FAIL|scan shift)", line)]
    if not report:
        report = result.stdout.splitlines()[-20:] + result.stderr.splitlines()[-20:]
    print("\n".join(report))
    (work / "scan_shift.txt").write_text(result.stdout)
    if result.returncode or "scan shift: all chains passed" not in report:
        sys.exit(1)


if __name__ == "__main__":
    main()
