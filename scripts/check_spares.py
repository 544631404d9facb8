import os
import re
import sys

import numpy
import odb

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def setting(text, name):
    match = re.search(rf"^set {name} (\S+)$", text, re.M)
    if not match:
        sys.exit(f"FAIL {name} is not set in the placement settings")
    return match.group(1)


# SETTINGS
settings_path = os.environ.get("SPARE_SETTINGS", "flow/settings/place.tcl")
with open(settings_path) as handle:
    settings = handle.read()
block_match = re.search(r"^set spare_gates \{\n(.*?)^\}", settings, re.M | re.S)
if not block_match:
    sys.exit(f"FAIL spare_gates is not set in {settings_path}")
gate_types = {}
for line in block_match.group(1).splitlines():
    fields = line.split()
    if len(fields) != 2 or not fields[1].isdigit():
        sys.exit(f"FAIL spare_gates line '{line.strip()}' is not 'MASTER COUNT'")
    gate_types[re.sub(r"_ASAP7_75t_[A-Z]+$", "", fields[0])] = int(fields[1])
flop_master = setting(settings, "spare_flop")
clock_match = re.search(r"^set spare_flop_clocks \{([^}]*)\}$", settings, re.M)
if not clock_match:
    sys.exit("FAIL spare_flop_clocks is not set in the placement settings")
flop_clocks = clock_match.group(1).split()
gate_limit = float(setting(settings, "spare_gate_limit"))
flop_limit = float(setting(settings, "spare_flop_limit"))

# DATABASE
path = os.environ["SPARE_DB"]
if not os.path.exists(path):
    sys.exit(f"FAIL {path} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# CLOCK ROOTS
# Back from a clock pin through gates, buffers and inverters to the clock port
root_of_net = {}


def clock_root(iterm):
    seen = []
    root = ""
    for _ in range(100):
        net = iterm.getNet()
        if net is None:
            break
        if net.getName() in root_of_net:
            root = root_of_net[net.getName()]
            break
        seen.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            break
        inst = driver.getInst()
        clock_input = inst.findITerm("CLK")
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        if clock_input is not None:
            iterm = clock_input
        elif len(inputs) == 1:
            iterm = inputs[0]
        else:
            break
    for name in seen:
        root_of_net[name] = root
    return root


# CELLS, SPARES AND REGISTERS
cells = []
spare_gates = {kind: [] for kind in gate_types}
spare_flops = {clock: [] for clock in flop_clocks}
registers = {clock: [] for clock in flop_clocks}
listing = []
spare_area = {"gates": 0.0, "flops": 0.0, "ties": 0.0}
spare_count = {"gates": 0, "flops": 0, "ties": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = inst.getName()
    point = centre(inst)
    cells.append(point)
    kind = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master.getName())
    clock = ""
    if inst.findITerm("CLK") is not None and not kind.startswith("ICG"):
        clock = clock_root(inst.findITerm("CLK"))
        if clock in registers:
            registers[clock].append((point, name))
    if not name.startswith("spare_"):
        continue
    output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
    if name.endswith("_tie"):
        spare_count["ties"] += 1
        spare_area["ties"] += area(master)
        continue
    if name.startswith("spare_flop_"):
        if master.getName() != flop_master:
            fail(f"{name} is a {master.getName()}, not {flop_master}")
            continue
        used = inst.findITerm("D").getNet() is not None and not inst.findITerm("D").getNet().getName().endswith("_low")
        spare_flops.setdefault(clock, []).append(point)
        spare_count["flops"] += 1
        spare_area["flops"] += area(master)
        listing.append((kind, name, point, clock, "used" if used else "free"))
        continue
    if kind not in spare_gates:
        fail(f"{name} is a {kind}, which the spare mix does not hold")
        continue
    used = output is not None and output.getNet() is not None
    if not used and not inst.isDoNotTouch():
        fail(f"{name} is free but not dont_touch")
    spare_gates[kind].append(point)
    spare_count["gates"] += 1
    spare_area["gates"] += area(master)
    listing.append((kind, name, point, "", "used" if used else "free"))

if not cells:
    sys.exit(f"FAIL {path} holds no standard cells")

# DISTANCES
# Manhattan distance between cell centres, to the nearest spare of each kind
cell_points = numpy.array(cells)


def nearest(points, spares):
    spare_points = numpy.array(spares)
    best = numpy.full(len(points), numpy.inf)
    for spare in spare_points:
        best = numpy.minimum(best, numpy.abs(points[:, 0] - spare[0]) + numpy.abs(points[:, 1] - spare[1]))
    return best


print(f"spare cells in {path}: {spare_count['gates']} gates ({spare_area['gates']:.1f} um2), "
      f"{spare_count['flops']} flops ({spare_area['flops']:.1f} um2), {spare_count['ties']} ties "
      f"({spare_area['ties']:.1f} um2), {sum(spare_area.values()):.1f} um2 in all")
print(f"{'type':<10} {'spares':>6} {'worst_um':>9} {'beyond':>7}  worst cell at")
for kind in gate_types:
    if not spare_gates[kind]:
        fail(f"no spare {kind}")
        continue
    distance = nearest(cell_points, spare_gates[kind])
    worst = int(numpy.argmax(distance))
    beyond = int(numpy.sum(distance > gate_limit))
    print(f"{kind:<10} {len(spare_gates[kind]):>6} {distance[worst]:>9.2f} {beyond:>7}  "
          f"({cell_points[worst][0]:.2f}, {cell_points[worst][1]:.2f})")
    if beyond:
        fail(f"{beyond} of {len(cells)} standard cells have no spare {kind} within {gate_limit:g} um, "
             f"worst {distance[worst]:.2f} um at ({cell_points[worst][0]:.2f}, {cell_points[worst][1]:.2f})")
    else:
        print(f"PASS every one of {len(cells)} standard cells has a spare {kind} within {gate_limit:g} um "
              f"(worst {distance[worst]:.2f})")

for clock in flop_clocks:
    if not registers[clock]:
        fail(f"no register is clocked from {clock}")
        continue
    if not spare_flops.get(clock):
        fail(f"no spare flop on {clock}")
        continue
    points = numpy.array([point for point, _ in registers[clock]])
    distance = nearest(points, spare_flops[clock])
    worst = int(numpy.argmax(distance))
    beyond = int(numpy.sum(distance > flop_limit))
    if beyond:
        fail(f"{beyond} of {len(points)} registers on {clock} have no spare flop of their clock within "
             f"{flop_limit:g} um, worst {distance[worst]:.2f} um ({registers[clock][worst][1]})")
    else:
        print(f"PASS every one of {len(points)} registers on {clock} has a spare flop of its clock within "
              f"{flop_limit:g} um ({len(spare_flops[clock])} spare flops, worst {distance[worst]:.2f})")
stray = set(spare_flops) - set(flop_clocks)
if stray:
    fail(f"spare flops on clocks {sorted(stray)} outside {flop_clocks}")

# LIST
list_path = os.environ.get("SPARE_LIST")
if list_path:
    with open(list_path, "w") as handle:
        handle.write(f"# Spare cells of {os.environ.get('SPARE_LABEL', path)}, written by make spare-list (scripts/check_spares.py)\n")
        handle.write(f"{'type':<10} {'instance':<28} {'x_um':>9} {'y_um':>9} {'clock':<9} state\n")
        for kind, name, (x, y), clock, state in sorted(listing, key=lambda row: row[1]):
            handle.write(f"{kind:<10} {name:<28} {x:>9.3f} {y:>9.3f} {clock or '-':<9} {state}\n")
    print(f"spare list: {list_path} ({len(listing)} spares)")

if failures:
    print(f"check_spares: FAIL ({len(failures)} failures)")
    sys.exit(1)
print("check_spares: PASS")
