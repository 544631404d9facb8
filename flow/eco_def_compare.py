import re
import sys
from collections import defaultdict

base_def, patched_def, tech_lef, touched_file, report_file, renamed_file = sys.argv[1:7]
with open(touched_file) as handle:
    touched = {line.strip() for line in handle if line.strip()}

# LAYERS AND VIAS OF THE TECHNOLOGY
layers = []
via_layers = {}
with open(tech_lef) as handle:
    text = handle.read()
for name, kind in re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)\s*;", text, re.M):
    layers.append(name)
for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
    via_layers[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
if not layers or not via_layers:
    sys.exit(f"no routing layers or vias read from {tech_lef}")


def sections(path):
    found = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None and word in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                current = word
                lines = []
            elif current is not None and line.startswith("END " + current):
                found[current] = "".join(lines)
                current = None
            elif current is not None:
                lines.append(line)
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in found:
            sys.exit(f"{path} has no {name} section")
    return found


def entries(text):
    return [entry.strip() for entry in re.split(r";\s*\n", text) if entry.strip().startswith("-")]


def def_vias(text):
    found = {}
    for entry in entries(text or ""):
        name = entry.split()[1]
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        found[name] = list(match.groups()) if match else sorted(set(re.findall(r"\+ RECT (\S+)", entry)))
    return found


# ROUTING STATEMENTS
# Each statement of a net's routing, with its points made absolute, counts on its layer, and each via in it
# on the via's layers too
STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA"}
INSIDE = {"SHAPE", "MASK", "STYLE"}


def statements(entry):
    tokens = entry.split()
    found = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in STARTS:
                current = [keyword]
                found.append(current)
                index += 2
                continue
            if keyword not in INSIDE:
                current = None
        elif token == "NEW" and found:
            current = []
            found.append(current)
            index += 1
            continue
        if current is not None:
            current.append(token)
        index += 1
    return [statement for statement in found if statement]


def normalize(statement):
    out = []
    last = [None, None]
    index = 0
    while index < len(statement):
        token = statement[index]
        if token == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            for axis in range(min(2, len(values))):
                if values[axis] == "*":
                    values[axis] = last[axis]
                else:
                    last[axis] = values[axis]
            out.append("(" + " ".join(str(value) for value in values) + ")")
            index = close + 1
            continue
        out.append(token)
        index += 1
    return " ".join(out)


def net_layers(entry, vias):
    by_layer = defaultdict(list)
    for statement in statements(entry):
        text = normalize(statement)
        words = statement[1:] if statement[0] in STARTS else statement
        if statement[0] == "SHIELD":
            words = statement[2:]
        layer = words[0] if words else ""
        if statement[0] == "VIA":
            layer = ""
        if layer in layers:
            by_layer[layer].append(text)
        for word in statement:
            if word in vias:
                for via_layer in vias[word]:
                    by_layer[via_layer].append(text)
    return {layer: sorted(texts) for layer, texts in by_layer.items()}


def read_design(path):
    found = sections(path)
    vias = dict(via_layers)
    vias.update(def_vias(found.get("VIAS")))
    components = {}
    for entry in entries(found["COMPONENTS"]):
        words = entry.split()
        components[words[1]] = " ".join(words[2:])
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for entry in entries(found[section]):
            nets[(section, entry.split()[1])] = net_layers(entry, vias)
    return components, nets


base_components, base_nets = read_design(base_def)
patched_components, patched_nets = read_design(patched_def)

# A spare flop taken into use carries its register's name; it is compared under its own
with open(renamed_file) as handle:
    for line in handle:
        if not line.strip():
            continue
        spare, register = line.split()
        key = next((name for name in patched_components if name.replace("\\", "") == register), None)
        if key is None:
            sys.exit(f"renamed spare {spare} ({register}) is not a component of {patched_def}")
        patched_components[spare] = patched_components.pop(key)

# COMPARISON
changed_cells = sorted(name for name in set(base_components) | set(patched_components)
                       if base_components.get(name) != patched_components.get(name))
changed = defaultdict(lambda: {"touched": [], "other": []})
for key in sorted(set(base_nets) | set(patched_nets)):
    before = base_nets.get(key, {})
    after = patched_nets.get(key, {})
    for layer in set(before) | set(after):
        if before.get(layer) != after.get(layer):
            changed[layer]["touched" if key[1] in touched else "other"].append(key[1])

with open(report_file, "w") as out:
    out.write(f"components {len(base_components)} in the base, {len(patched_components)} patched, "
              f"{len(changed_cells)} added, removed, moved or resized\n")
    for name in changed_cells[:20]:
        out.write(f"  component {name}: {base_components.get(name)} -> {patched_components.get(name)}\n")
    out.write(f"nets {len(base_nets)} in the base, {len(patched_nets)} patched\n")
    out.write(f"{'layer':<6} {'changed':<8} {'touched nets':>13} {'other nets':>11}\n")
    for layer in layers:
        entry = changed.get(layer, {"touched": [], "other": []})
        flag = "yes" if entry["touched"] or entry["other"] else "no"
        out.write(f"{layer:<6} {flag:<8} {len(entry['touched']):>13} {len(entry['other']):>11}\n")
    others = sorted({name for entry in changed.values() for name in entry["other"]})
    out.write(f"untouched nets with changed wires: {len(others)}\n")
    for name in others[:50]:
        out.write(f"  {name}\n")
print(open(report_file).read(), end="")
sys.exit(1 if changed_cells or others else 0)
