#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOTAL_TOLERANCE_MW = 0.01

# CELL KINDS
# A cell of the power table that matches none of these fails the run
SEQUENTIAL = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
LOGIC = re.compile(r"(A2O1A1|AND|AO|FA|HA|MAJ|NAND|NOR|O2A1O1|OA|OR|TIEHI|TIELO|XNOR|XOR)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
CLOCK_NAME = re.compile(r"(clktree_|clkleaf_|clkbuf_|clkload|clkdelay_|delaybuf_)")
HOLD_NAME = re.compile(r"hold")

# PARTS
# Logic rows hold the whole power of their cells, leakage included. The logic leakage row repeats the leakage
# of every standard cell and is left out of the total, while the SRAM rows split the macros by component.
#   sram_fixed      per-macro figure of the limits, by macro count
#   sram_internal   macro internal power, which the macro views put on the clock pin
#   sram_pins       macro switching power, at the data, address and enable pins
#   sram_leakage    macro leakage, shown when non-zero
#   flops           scan flops and any other flop or latch
#   clock_tree      buffers whose input is a clock net, traced from the clock ports through buffers,
#                   inverters and ICG outputs in the netlist
#   clock_gates     ICG cells
#   other_buffers   every other buffer: placement, repair, port and scan-enable buffers
#   hold_buffers    buffers named hold*, which the hold repair inserts
#   logic           combinational cells and inverters, clock-load inverters and tie cells among them
#   logic_leakage   leakage of every cell that is no macro, already counted in the rows above
#   spares          spare gates, flops and their tie cells (spare_*), whose flops take the clock
#   physical        fill and tap cells, which must carry no power
PARTS = [
    ("sram_fixed", "SRAM fixed power"),
    ("sram_internal", "SRAM clock-pin internal power"),
    ("sram_pins", "SRAM data and address pins"),
    ("sram_leakage", "SRAM leakage"),
    ("flops", "Flops"),
    ("clock_tree", "Clock-tree buffers"),
    ("clock_gates", "Clock gates"),
    ("other_buffers", "Other buffers"),
    ("hold_buffers", "Hold buffers"),
    ("logic", "Other logic and inverters"),
    ("logic_leakage", "Of which logic leakage"),
    ("spares", "Spare gates, flops and ties"),
    ("physical", "Fill and tap cells"),
]
SHOWN_WHEN_ZERO = {"sram_fixed", "sram_internal", "sram_pins", "flops", "clock_tree", "clock_gates",
                   "other_buffers", "hold_buffers", "logic", "logic_leakage"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def require_files(*paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing input {path}")


def plain_name(name):
    return name.strip().lstrip("\\").strip()


def base_pin(pin):
    return pin.split("[", 1)[0]


# CELL PIN DIRECTIONS
def cell_directions(macro_cells):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(platform, "lef", f"{cell}.lef") for cell in sorted(macro_cells)]
    require_files(*lefs)
    directions = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for cell, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, flags=re.M | re.S):
            pins = directions.setdefault(cell, {})
            for pin, direction in re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, flags=re.M | re.S):
                pins[base_pin(pin)] = direction.lower()
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.loads = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        top_seen = False
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                if top_seen:
                    fail(f"{path} holds more than one module, a flat netlist is expected")
                top_seen = True
            elif keyword == "input":
                names = re.split(r"[\s,]+", statement)[1:]
                self.inputs.update(plain_name(name) for name in names if name and not name.startswith("["))
            elif keyword in ("output", "inout", "wire"):
                continue
            elif keyword == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
                if match is None:
                    fail(f"unparsed assignment in {path}: {statement[:80]}")
                self.aliases.setdefault(plain_name(match.group(2)), []).append(plain_name(match.group(1)))
            else:
                self.add_instance(statement, directions)
        if not top_seen or not self.cells:
            fail(f"no module with instances in {path}")

    def add_instance(self, statement, directions):
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if match is None:
            fail(f"unparsed statement in {self.path}: {statement[:80]}")
        cell, name, body = match.group(1), plain_name(match.group(2)), match.group(3)
        if cell not in directions:
            fail(f"cell {cell} of {name} is in no LEF read")
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                nets = [plain_name(net) for net in value.strip("{}").split(",")]
            else:
                nets = [plain_name(value)] if value else []
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"cell {cell} has no pin {pin} (instance {name})")
            connections[pin] = nets
            if direction == "input":
                for net in nets:
                    self.loads.setdefault(net, []).append((name, pin))
        self.cells[name] = cell
        self.pins[name] = connections

    def single_net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# CLOCK TRACING
# Clock nets are followed forward from the ports. Each net keeps its port and the nearest ICG above it,
# so a flop's gate is the last ICG on its way from the port.
class ClockTree:
    def __init__(self, netlist, ports, directions):
        self.port_of = {}
        self.gate_of = {}
        self.tree_cells = {}
        self.sinks = []
        self.strays = []
        missing = [port for port in ports if port not in netlist.inputs]
        if missing:
            fail(f"{netlist.path} has no clock input {', '.join(missing)}")
        pending = []
        for port in ports:
            self.port_of[port] = port
            self.gate_of[port] = None
            pending.append(port)
        while pending:
            net = pending.pop()
            port, gate = self.port_of[net], self.gate_of[net]
            followers = []
            for alias in netlist.aliases.get(net, []):
                followers.append((alias, gate))
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.cells[name]
                outputs = [output for output, direction in directions[cell].items() if direction == "output"]
                if (BUFFER.match(cell) or INVERTER.match(cell)) and len(outputs) == 1:
                    self.tree_cells[name] = port
                    output = netlist.single_net(name, outputs[0])
                    if output:
                        followers.append((output, gate))
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    self.tree_cells[name] = port
                    output = netlist.single_net(name, "GCLK")
                    if output:
                        followers.append((output, name))
                elif (SEQUENTIAL.match(cell) and pin == "CLK") or (cell.startswith("fakeram") and pin == "clk"):
                    self.sinks.append((name, port, gate))
                else:
                    self.strays.append((name, pin, net))
            for follower, follower_gate in followers:
                if follower in self.port_of:
                    if self.port_of[follower] != port:
                        fail(f"net {follower} is reached from both {self.port_of[follower]} and {port}")
                    continue
                self.port_of[follower] = port
                self.gate_of[follower] = follower_gate
                pending.append(follower)


def clock_ports():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return [clock["port"] for clock in json.load(handle)["clocks"]]


# POWER TABLE
def read_power_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path} header is {header}, expected {POWER_COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields, expected {len(POWER_COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path} line {number} has a field that is no number: {fields[2:]}")
            values = (internal, switching, leakage, total)
            # Internal power may be slightly negative: the Liberty's internal energy tables of some cells go
            # below zero at small slews and loads (run r19: two AND2x2 cells at -1.2e-13 W). Switching power,
            # leakage and the total may not.
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number} has a non-finite power: {fields[2:]}")
            if min(switching, leakage, total) < 0:
                fail(f"{path} line {number} has a negative switching, leakage or total power: {fields[2:]}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                fail(f"{path} line {number}: total {total} is not the sum of its parts")
            if not fields[0] or not fields[1]:
                fail(f"{path} line {number} lacks an instance or cell name")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fail(f"{path} has no instance rows")
    return rows


def read_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


def macro_power(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        fail(f"{limits_path} has no [power] macro_mw")
    return table


# CLASSING
def part_of(name, cell, macro_mw, tree):
    if cell in macro_mw or cell.startswith("fakeram"):
        return "sram"
    if name.startswith("spare_"):
        return "spares"
    if SEQUENTIAL.match(cell):
        return "flops"
    if CLOCK_GATE.match(cell):
        return "clock_gates"
    if BUFFER.match(cell):
        if name in tree.tree_cells:
            return "clock_tree"
        if HOLD_NAME.match(name):
            return "hold_buffers"
        return "other_buffers"
    if INVERTER.match(cell) or LOGIC.match(cell):
        return "logic"
    if PHYSICAL.match(cell):
        return "physical"
    return None


def breakdown(signoff_dir, netlist_path, limits_path):
    table_path = os.path.join(signoff_dir, "power", "instances.tsv")
    report_path = os.path.join(signoff_dir, "report.json")
    require_files(table_path, report_path, netlist_path, limits_path, os.path.join(ROOT, "design.json"))
    macro_mw = macro_power(limits_path)
    figures = read_figures(report_path)
    rows = read_power_table(table_path)

    directions = cell_directions(macro_mw)
    netlist = Netlist(netlist_path, directions)
    tree = ClockTree(netlist, clock_ports(), directions)

    # Names and tracing must agree, because a clock-named buffer off the clock nets means a broken trace
    notes = []
    misnamed = [name for name, cell in netlist.cells.items()
                if BUFFER.match(cell) and CLOCK_NAME.match(name) and name not in tree.tree_cells]
    if misnamed:
        fail(f"{len(misnamed)} clock-named buffers are on no traced clock net, first {misnamed[0]}")
    unnamed = sorted(name for name in tree.tree_cells
                     if BUFFER.match(netlist.cells[name]) and not CLOCK_NAME.match(name))
    if unnamed:
        notes.append(f"{len(unnamed)} clock-tree buffers carry no clock name, first {unnamed[0]}")
    inverters = sorted(name for name in tree.tree_cells if INVERTER.match(netlist.cells[name]))
    if inverters:
        notes.append(f"{len(inverters)} inverters on clock nets are counted with the logic "
                     f"({', '.join(inverters[:5])}{', ...' if len(inverters) > 5 else ''})")
    for name, pin, net in tree.strays[:5]:
        notes.append(f"clock net {net} also drives {name}/{pin} ({netlist.cells[name]})")
    if len(tree.strays) > 5:
        notes.append(f"{len(tree.strays)} loads on clock nets are no clock pins")

    energy = {part: 0.0 for part, _ in PARTS}
    count = {part: 0 for part, _ in PARTS}
    macros = {}
    seen = set()
    for name, cell, internal, switching, leakage, total in rows:
        part = part_of(name, cell, macro_mw, tree)
        if part is None:
            fail(f"instance {name} ({cell}) falls in no part")
        if name in seen:
            fail(f"instance {name} appears twice in {table_path}")
        seen.add(name)
        if part != "physical" and name not in netlist.cells:
            fail(f"instance {name} of the power table is not in {netlist_path}")
        if part == "sram":
            if cell not in macro_mw:
                fail(f"macro {cell} ({name}) has no macro_mw in {limits_path}")
            macros[cell] = macros.get(cell, 0) + 1
            for key, value in (("sram_internal", internal), ("sram_pins", switching), ("sram_leakage", leakage)):
                energy[key] += value
                count[key] += 1
            continue
        energy[part] += total
        count[part] += 1
        if part != "physical":
            energy["logic_leakage"] += leakage
            count["logic_leakage"] += 1
    absent = [name for name, cell in netlist.cells.items() if name not in seen and not PHYSICAL.match(cell)]
    if absent:
        fail(f"{len(absent)} instances of {netlist_path} are not in the power table, first {absent[0]}")

    parts = {part: energy[part] * 1e3 for part in energy}
    parts["sram_fixed"] = sum(macro_mw[cell] * number for cell, number in macros.items())
    count["sram_fixed"] = sum(macros.values())
    total = sum(value for part, value in parts.items() if part != "logic_leakage")
    result = {"parts": parts, "count": count, "total": total, "figures": figures, "notes": notes,
              "macros": macros, "signoff": signoff_dir, "netlist": netlist_path}

    # AGREEMENT WITH THE SIGN-OFF
    checks = [("power_mw", total), ("macro_power_mw", sum(parts[key] for key in
              ("sram_fixed", "sram_internal", "sram_pins", "sram_leakage")))]
    result["failures"] = []
    for key, value in checks:
        if abs(value - figures[key]) > TOTAL_TOLERANCE_MW:
            result["failures"].append(f"{key} of {signoff_dir}: parts add up to {value:.3f} mW, "
                                      f"report.json gives {figures[key]:.3f} mW")
    return result


# OUTPUT
def shown_parts(results):
    return [(part, title) for part, title in PARTS
            if part in SHOWN_WHEN_ZERO or any(abs(result["parts"][part]) >= 5e-4 for result in results)]


def part_title(part, title, results):
    if part == "sram_fixed" and len(results) == 1:
        mix = ", ".join(f"{number} {cell}" for cell, number in sorted(results[0]["macros"].items()))
        return f"{title} ({mix})"
    return title


def list_table(header, body, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def render(results, labels):
    shown = shown_parts(results)
    body = []
    for part, title in shown:
        row = [part_title(part, title, results)]
        for result in results:
            row += [f"{result['count'][part]:,}", f"{result['parts'][part]:.2f}"]
        if len(results) == 2:
            row.append(f"{results[1]['parts'][part] - results[0]['parts'][part]:+.2f}")
        body.append(row)
    total_row = ["Total"]
    for result in results:
        total_row += [f"{result['count']['sram_fixed'] + result['count']['logic_leakage']:,}",
                      f"{result['total']:.2f}"]
    if len(results) == 2:
        total_row.append(f"{results[1]['total'] - results[0]['total']:+.2f}")
    body.append(total_row)

    if len(results) == 1:
        header, widths = ["Part", "Instances", "mW"], [50, 15, 15]
    else:
        header = ["Part"] + [text for label in labels for text in (f"Instances {label}", f"mW {label}")]
        header.append("Change mW")
        widths = [40, 12, 10, 12, 10, 10]
    return list_table(header, body, widths)


def write_csv(path, results, labels):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["part", "title"]
        for label in labels:
            header += [f"instances_{label}", f"mw_{label}"]
        writer.writerow(header)
        for part, title in PARTS:
            row = [part, title]
            for result in results:
                row += [result["count"][part], f"{result['parts'][part]:.4f}"]
            writer.writerow(row)
        row = ["total", "Total"]
        for result in results:
            row += [result["count"]["sram_fixed"] + result["count"]["logic_leakage"], f"{result['total']:.4f}"]
        writer.writerow(row)


def default_netlist(signoff_dir):
    return os.path.join(os.path.dirname(os.path.normpath(signoff_dir)), "flow", "final.v")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--netlist", help="routed netlist, default final.v in the flow folder beside it")
    parser.add_argument("--compare", help="output folder of a second sign-off run, shown beside the first")
    parser.add_argument("--compare-netlist", help="routed netlist of the second run")
    parser.add_argument("--label", action="append", default=[], help="column label, once per run")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "waiuku_icp.limits.toml"))
    parser.add_argument("--csv", help="also write the table as CSV")
    arguments = parser.parse_args()

    runs = [(arguments.signoff, arguments.netlist or default_netlist(arguments.signoff))]
    if arguments.compare:
        runs.append((arguments.compare, arguments.compare_netlist or default_netlist(arguments.compare)))
    labels = arguments.label or (["run"] if len(runs) == 1 else ["first", "second"])
    if len(labels) != len(runs):
        fail(f"{len(labels)} labels for {len(runs)} runs")
    prefixes = [f"{label}: " if arguments.label or len(runs) == 2 else "" for label in labels]

    results = [breakdown(signoff_dir, netlist, arguments.limits) for signoff_dir, netlist in runs]
    for prefix, result in zip(prefixes, results):
        print(f"Power by part, {prefix}{result['signoff']} with {result['netlist']} (TT, workload activity)")
    print()
    print("\n".join(render(results, labels)))
    print()
    print("Every logic row includes its leakage, and the logic leakage row is not added again to the total.")
    for prefix, result in zip(prefixes, results):
        physical = result["count"]["physical"]
        if physical and abs(result["parts"]["physical"]) < 5e-4:
            print(f"{prefix}{physical:,} fill and tap cells carry no power and are left out of the table")
        for note in result["notes"]:
            print(f"{prefix}{note}")
    if arguments.csv:
        write_csv(arguments.csv, results, labels)
        print(f"CSV written to {arguments.csv}")

    failures = [f"{prefix}{failure}" for prefix, result in zip(prefixes, results) for failure in result["failures"]]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    for prefix, result in zip(prefixes, results):
        print(f"PASS {prefix}parts add up to {result['total']:.3f} mW, report.json power_mw "
              f"{result['figures']['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
