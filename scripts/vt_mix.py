#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist or an OpenROAD database, held to the specification's SLVT share."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAMVT"}
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "CORE_WELLTAP", "CORE_SPACER", "CORE_ENDCAP"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(text):
    print(f"vt_mix: FAIL: {text}")
    sys.exit(1)


# Masters from LEF: name -> (class, width um, height um)
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as channel:
            for line in channel:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind, width, height = "", None, None
                elif name and words[0] == "CLASS":
                    kind = "_".join(words[1:])
                elif name and words[0] == "SIZE":
                    width, height = float(words[1]), float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if width is None:
                        fail(f"{path}: {name} has no SIZE")
                    masters[name] = (kind, width, height)
                    name = None
    return masters


# Cell counts of a flat Verilog netlist
def read_netlist(path, masters):
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+([\w$]+)", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and only a flat netlist is counted")
    counts = defaultdict(int)
    statements = text.split(";")
    for statement in statements:
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?\(", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        if cell not in masters:
            fail(f"{path}: instance {match.group(2)} of {cell}, which no LEF defines")
        counts[cell] += 1
    return {cell: (masters[cell][0], masters[cell][1], masters[cell][2], count) for cell, count in counts.items()}


# Cell counts of a database, read in OpenROAD's Python by this same script
def dump_database(path):
    import odb
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        print(f"vt_mix: FAIL: cannot read {path}")
        sys.exit(1)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    counts = defaultdict(int)
    for inst in block.getInsts():
        master = inst.getMaster()
        counts[(master.getName(), master.getType(), master.getWidth() / micron, master.getHeight() / micron)] += 1
    for (name, kind, width, height), count in sorted(counts.items()):
        print(f"MASTER {name} {kind} {width:.4f} {height:.4f} {count}")
    print("END OF MASTERS")


def read_database(path, openroad, timeout):
    command = [openroad, "-python", "-no_init", "-exit", os.path.abspath(__file__), "--dump", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{openroad} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"reading {path} timed out after {timeout} s")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END OF MASTERS" not in lines:
        print(result.stdout + result.stderr)
        fail(f"openroad could not list the cells of {path}")
    cells = {}
    for line in lines:
        if line.startswith("MASTER "):
            _, name, kind, width, height, count = line.split()
            cells[name] = (kind, float(width), float(height), int(count))
    return cells


def classify(name, kind):
    if kind.startswith("BLOCK"):
        return "macro"
    if PHYSICAL_PATTERN.match(name) or kind in PHYSICAL_CLASSES:
        return "physical"
    match = FLAVOUR_PATTERN.search(name)
    return FLAVOURS[match.group(1)] if match else None


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--dump":
        dump_database(sys.argv[2])
        return

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share of the cells, percent")
    parser.add_argument("--lef", action="append", help="LEF files for a netlist (default: the platform's)")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"{args.design} is missing")
    if args.design.endswith(".odb"):
        cells = read_database(args.design, args.openroad, args.timeout)
    else:
        lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        if not lefs:
            fail(f"no LEF files in {platform}")
        cells = read_netlist(args.design, read_lefs(lefs))

    # Tally by group. Macros and physical-only cells (taps, fillers, decaps) are listed apart
    # and take no part in the share.
    count = defaultdict(int)
    area = defaultdict(float)
    for name, (kind, width, height, number) in cells.items():
        group = classify(name, kind)
        if group is None:
            fail(f"cell {name} has no threshold flavour")
        count[group] += number
        area[group] += number * width * height
    logic_groups = ["LVT", "RVT", "SLVT"] + (["SRAMVT"] if count["SRAMVT"] else [])
    total = sum(count[group] for group in logic_groups)
    total_area = sum(area[group] for group in logic_groups)
    if total == 0:
        fail(f"{args.design} has no standard cells")

    lines = [f"Vt mix of {args.design}", "",
             f"{'flavour':<10}{'cells':>10}{'share':>9}{'area um2':>14}{'share':>9}"]
    for group in logic_groups:
        lines.append(f"{group:<10}{count[group]:>10}{100.0 * count[group] / total:>8.1f}%"
                     f"{area[group]:>14.2f}{100.0 * area[group] / total_area:>8.1f}%")
    lines.append(f"{'total':<10}{total:>10}{'':>9}{total_area:>14.2f}")
    lines.append("")
    lines.append(f"not counted: {count['macro']} macros ({area['macro']:.2f} um2), "
                 f"{count['physical']} tap, filler and decap cells ({area['physical']:.2f} um2)")
    share = 100.0 * count["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    lines.append(f"SLVT share {share:.1f}% of {total} cells, limit {args.limit:.1f}%: {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as channel:
            channel.write(text)
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
