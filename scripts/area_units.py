#!/usr/bin/env python3
"""Cells and area by unit and by cell class, from synthesis's statistics of the hierarchical netlist.

Synthesis writes reports/synth_hier_stat.txt (Yosys 'stat' before flattening), in which every module instance
is a module of its own, named module$waiuku_icp.PATH. This script rolls each module's own cells up to its unit
(the instance path cut at --depth levels, as the synthesis unit list does), sorts them into classes by cell
type, and adds up the areas from the cells' LEF sizes, as the floorplan counts them. The floorplan then swaps
every flop for its scan twin (the swap table in flow/settings/scan.tcl); that difference is added as a row of
its own, so that the total is the floorplan's cell area. With --floorplan the floorplan report's figure is
read and the two must agree within 0.5 um2, or the script fails.

Classes are by cell type, since mapping keeps no origin of a gate: 'sum and carry-save' is XOR, XNOR and
majority cells, wherever they come from; the carry-prefix gates of adders (AO21, AND2 and the like) fall in
'other logic'. Multipliers are a unit class of their own, because the RTL builds them as carry_save_multiplier
modules: the column 'in multipliers' is the area of those instances inside each unit.

The flattened netlist gains tie cells and pass buffers after the hierarchical statistics are written; they
are read from the flat statistics (synth_stat.txt) as the difference by cell type, in a row of their own.

Usage: area_units.py --run LABEL=REPORT_DIR [--run ...] [--depth 3] [--lef-dir DIR]
REPORT_DIR holds synth_hier_stat.txt and synth_stat.txt, and floorplan.txt once the floorplan has run.

With --final LABEL=FINAL_V[,CELL_AREA] (once per run) it also gives the sign-off netlist's cells by class,
from the instance names that the flow gives: placement buffers (place*), hold buffers (hold*), the clock
tree (clock gates, clktree*, clkbuf*, clkleaf* and the balance's cells), port buffers, the scan_en tree,
repair (rebuffer*, wire*, load_slew*, split*, clone*), scan flops and the synthesized logic. Fill and tap cells
are left out, as the sign-off's cell_area_um2 leaves them; with CELL_AREA the total must agree within 0.5 um2.
Writes reStructuredText tables to stdout.
"""
import argparse
import glob
import os
import re
import sys

TOP = "waiuku_icp"
CLASSES = [
    ("flops", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^INV")),
    ("sum and carry-save", re.compile(r"^(XOR|XNOR|MAJ|FA|HA)")),
    ("ties", re.compile(r"^TIE")),
    ("other logic", re.compile(r".")),
]
MULTIPLIER_MODULE = "carry_save_multiplier"
# Small library modules count in the unit that holds them, as in synthesis's unit list
ROLLED_UP = {"clock_gate", "sync_2ff", MULTIPLIER_MODULE}


def fail(message):
    sys.exit(f"area_units: {message}")


def lef_areas(lef_dir):
    """{cell: um2} from the SIZE of every MACRO in the platform's cell and SRAM LEFs."""
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    if not files:
        fail(f"no cell LEF in {lef_dir}")
    areas = {}
    for path in files:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if match and macro:
                areas[macro] = float(match.group(1)) * float(match.group(2))
                macro = None
    return areas


def scan_swaps(path):
    text = open(path).read()
    match = re.search(r"set scan_flop_swap \{([^}]*)\}", text)
    if not match:
        fail(f"no scan_flop_swap in {path}")
    words = match.group(1).split()
    if len(words) % 2:
        fail(f"odd scan_flop_swap in {path}")
    return dict(zip(words[0::2], words[1::2]))


def read_stat(path):
    """{module name: {cell type: count}} for every module section of a Yosys stat report."""
    modules = {}
    current = None
    for line in open(path):
        match = re.match(r"^=== (\S+) ===$", line.strip())
        if match:
            current = match.group(1)
            modules[current] = {}
            continue
        if current is None:
            continue
        if "design hierarchy" in line:
            current = None
            continue
        match = re.match(r"^\s+(\d+)\s+(?:[-0-9.eE+]+\s+)?(\S+_ASAP7_75t_\S+|fakeram\S*)\s*$", line)
        if match:
            modules[current][match.group(2)] = modules[current].get(match.group(2), 0) + int(match.group(1))
    if not modules:
        fail(f"no module section in {path}")
    return modules


def unit_of(module, depth, known=()):
    """(unit path, base module, whether inside a multiplier) for a module named base$top.path."""
    match = re.match(r"^([^$]+)\$" + TOP + r"\.(.+)$", module)
    if module.lstrip("\\") == TOP:
        return "(top level)", TOP, False
    if module.startswith("("):
        return module, module, False
    if not match:
        fail(f"module {module} is not named base${TOP}.path")
    base, path = match.groups()
    parts = path.split(".")
    if base in ROLLED_UP:
        # up to the nearest instance path that is a module of its own, past generate scopes
        parts = parts[:-1]
        while parts and ".".join(parts) not in known:
            parts = parts[:-1]
    unit = ".".join(parts[:depth]) if parts else "(top level)"
    return unit, base, base == MULTIPLIER_MODULE


def class_of(cell):
    for name, pattern in CLASSES:
        if pattern.match(cell):
            return name
    return "other logic"


def analyse(stat_path, flat_path, depth, areas, swaps):
    modules = read_stat(stat_path)
    flat = read_stat(flat_path)
    flat_top = [cells for name, cells in flat.items() if name.lstrip("\\") == TOP]
    if len(flat_top) != 1:
        fail(f"no single {TOP} section in {flat_path}")
    hier_counts = {}
    for cells in modules.values():
        for cell, count in cells.items():
            hier_counts[cell] = hier_counts.get(cell, 0) + count
    added = {}
    for cell, count in flat_top[0].items():
        extra = count - hier_counts.get(cell, 0)
        if extra < 0:
            fail(f"{flat_path} has {count} {cell}, fewer than the hierarchy's {hier_counts[cell]}")
        if extra:
            added[cell] = extra
    for cell in hier_counts:
        if cell not in flat_top[0]:
            fail(f"{flat_path} has no {cell}, which the hierarchy has")
    modules["(added after flattening)"] = added
    known = set()
    for module in modules:
        match = re.match(r"^([^$]+)\$" + TOP + r"\.(.+)$", module)
        if match:
            known.add(match.group(2))
    units = {}
    swap_area = 0.0
    swap_count = 0
    macros = 0
    for module, cells in modules.items():
        unit, base, in_multiplier = unit_of(module, depth, known)
        entry = units.setdefault(unit, {"cells": 0, "area": 0.0, "mult": 0.0, "classes": {}})
        for cell, count in cells.items():
            if cell.startswith("fakeram"):
                macros += count
                continue
            if cell not in areas:
                fail(f"{cell} has no LEF size")
            area = areas[cell] * count
            entry["cells"] += count
            entry["area"] += area
            if in_multiplier:
                entry["mult"] += area
            klass = class_of(cell)
            kc, ka = entry["classes"].get(klass, (0, 0.0))
            entry["classes"][klass] = (kc + count, ka + area)
            if cell in swaps:
                if swaps[cell] not in areas:
                    fail(f"scan twin {swaps[cell]} has no LEF size")
                swap_area += (areas[swaps[cell]] - areas[cell]) * count
                swap_count += count
    return units, swap_area, swap_count, macros


def floorplan_cells(path):
    text = open(path).read()
    match = re.search(r"cells ([0-9.]+) um2, macros ([0-9.]+) um2", text)
    if not match:
        fail(f"no cell area in {path}")
    return float(match.group(1))


FINAL_CLASSES = [
    ("spare gates, flops and ties (spare_*)", lambda name, cell: name.startswith("spare_")),
    ("placement buffers (place*)", lambda name, cell: name.startswith("place")),
    ("hold buffers (hold*)", lambda name, cell: name.startswith("hold")),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock tree buffers", lambda name, cell: re.match(r"(clk|clktree_|delaybuf_)", name) is not None),
    ("port buffers", lambda name, cell: re.match(r"(input|output)\d", name) is not None),
    ("scan_en and test_mode trees", lambda name, cell: name.startswith("scan_en_") or name.startswith("test_mode_")),
    ("repair buffers and clones", lambda name, cell: re.match(r"(rebuffer|wire|load_slew|split|clone|max_length|max_cap)", name) is not None),
    ("scan flops", lambda name, cell: cell.startswith("SDF")),
    ("other flops and latches", lambda name, cell: re.match(r"(DFF|DHL|DLL)", cell) is not None),
    ("ties", lambda name, cell: cell.startswith("TIE")),
    ("synthesized logic, buffers and inverters", lambda name, cell: True),
]


def final_classes(path, areas):
    counts = {name: [0, 0.0] for name, _ in FINAL_CLASSES}
    text = open(path).read()
    left_out = 0
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeram\w*)\s+(\\\S+|\S+)\s*\(", text, re.M):
        cell, name = match.groups()
        name = name.lstrip("\\")
        if cell.startswith("fakeram"):
            continue
        if cell.startswith(("TAPCELL", "FILLER", "DECAP", "FILLCELL")):
            left_out += 1
            continue
        if cell not in areas:
            fail(f"{cell} in {path} has no LEF size")
        for klass, test in FINAL_CLASSES:
            if test(name, cell):
                counts[klass][0] += 1
                counts[klass][1] += areas[cell]
                break
    if not sum(c[0] for c in counts.values()):
        fail(f"no cell instance found in {path}")
    return counts, left_out


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        out.append("  ".join(str(c).rjust(w) if i else str(c).ljust(w) for i, (c, w) in enumerate(zip(row, widths))))
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", action="append", required=True, help="LABEL=REPORT_DIR")
    parser.add_argument("--final", action="append", default=[], help="LABEL=FINAL_V[,CELL_AREA]")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--scan-settings", default="flow/settings/scan.tcl")
    args = parser.parse_args()

    areas = lef_areas(args.lef_dir)
    swaps = scan_swaps(args.scan_settings)
    runs = []
    for spec in args.run:
        if "=" not in spec:
            fail(f"--run {spec}: want LABEL=REPORT_DIR")
        label, report_dir = spec.split("=", 1)
        stat_path = os.path.join(report_dir, "synth_hier_stat.txt")
        flat_path = os.path.join(report_dir, "synth_stat.txt")
        floorplan = os.path.join(report_dir, "floorplan.txt")
        for path in (stat_path, flat_path):
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        if not os.path.isfile(floorplan):
            floorplan = ""
        units, swap_area, swap_count, macros = analyse(stat_path, flat_path, args.depth, areas, swaps)
        total = sum(u["area"] for u in units.values())
        reported = floorplan_cells(floorplan) if floorplan else None
        if reported is not None and abs(total + swap_area - reported) > 0.5:
            fail(f"{label}: {total:.1f} + {swap_area:.1f} scan twins = {total + swap_area:.1f} um2, "
                 f"but the floorplan reports {reported:.1f}")
        runs.append((label, units, swap_area, swap_count, macros, reported))

    labels = [r[0] for r in runs]
    names = sorted(n for n in set().union(*[r[1].keys() for r in runs]) if any(r[1].get(n, {"cells": 0})["cells"] for r in runs))

    print("Cells and um2 by unit at synthesis (LEF areas)\n")
    header = ["unit"] + [f"{l} {k}" for l in labels for k in ("cells", "um2", "in multipliers")]
    rows = []
    for name in names:
        row = [name]
        for _, units, *_ in runs:
            u = units.get(name, {"cells": 0, "area": 0.0, "mult": 0.0})
            row += [u["cells"], f"{u['area']:.1f}", f"{u['mult']:.1f}"]
        rows.append(row)
    total_row = ["synthesized cells"]
    swap_row = ["scan twins' extra area"]
    plan_row = ["floorplan cells"]
    for label, units, swap_area, swap_count, macros, reported in runs:
        cells = sum(u["cells"] for u in units.values())
        area = sum(u["area"] for u in units.values())
        mult = sum(u["mult"] for u in units.values())
        total_row += [cells, f"{area:.1f}", f"{mult:.1f}"]
        swap_row += [swap_count, f"{swap_area:.1f}", ""]
        plan_row += [cells, f"{area + swap_area:.1f}", "" if reported is None else f"(report {reported:.1f})"]
    print(table(header, rows + [total_row, swap_row, plan_row]))

    print("\nCells and um2 by cell class at synthesis (LEF areas, before the scan swap)\n")
    class_names = [c[0] for c in CLASSES]
    header = ["class"] + [f"{l} {k}" for l in labels for k in ("cells", "um2")]
    rows = []
    for klass in class_names:
        row = [klass]
        for _, units, *_ in runs:
            count = sum(u["classes"].get(klass, (0, 0.0))[0] for u in units.values())
            area = sum(u["classes"].get(klass, (0, 0.0))[1] for u in units.values())
            row += [count, f"{area:.1f}"]
        rows.append(row)
    print(table(header, rows))

    print("\num2 by unit and cell class, run", labels[-1], "\n")
    header = ["unit"] + class_names
    rows = []
    units = runs[-1][1]
    for name in sorted((n for n in units if units[n]["cells"]), key=lambda n: -units[n]["area"]):
        rows.append([name] + [f"{units[name]['classes'].get(k, (0, 0.0))[1]:.1f}" for k in class_names])
    print(table(header, rows))
    if args.final:
        print_final(args.final, areas)


def print_final(specs, areas):
    results = []
    for spec in specs:
        if "=" not in spec:
            fail(f"--final {spec}: want LABEL=FINAL_V[,CELL_AREA]")
        label, files = spec.split("=", 1)
        path, _, expected = files.partition(",")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        counts, left_out = final_classes(path, areas)
        total = sum(c[1] for c in counts.values())
        if expected and abs(total - float(expected)) > 0.5:
            fail(f"{label}: classes add up to {total:.1f} um2, but cell_area_um2 is {expected}")
        results.append((label, counts, left_out, total, expected))
    print("\nCells and um2 by class at sign-off (final netlist, LEF areas, fill and taps left out)\n")
    header = ["class"] + [f"{r[0]} {k}" for r in results for k in ("cells", "um2")]
    rows = []
    for klass, _ in FINAL_CLASSES:
        rows.append([klass] + [v for r in results for v in (r[1][klass][0], f"{r[1][klass][1]:.1f}")])
    rows.append(["total"] + [v for r in results for v in (sum(c[0] for c in r[1].values()), f"{r[3]:.1f}")])
    print(table(header, rows))
    for label, counts, left_out, total, expected in results:
        check = f", cell_area_um2 {expected}" if expected else ""
        print(f"\n{label}: {left_out} fill and tap cells left out; total {total:.1f} um2{check}")


if __name__ == "__main__":
    main()
