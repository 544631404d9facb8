#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from decimal import Decimal, InvalidOperation

SETTINGS = "flow/settings/common.tcl"
EXAMPLES = 5


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# SETTINGS
# Plain `set name value` lines at the start of a line, as the Makefile reads gds_allow_empty. Only variable
# references are expanded, and a value with a command substitution is refused rather than guessed.
def read_settings(path, names):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)

    def expand(value):
        if "[" in value:
            raise Unreadable(f"{path}: {value} needs a Tcl interpreter")

        def lookup(match):
            if match.group(2):
                if match.group(2) not in os.environ:
                    raise Unreadable(f"{path}: environment variable {match.group(2)} is not set")
                return os.environ[match.group(2)]
            if match.group(3) not in found:
                raise Unreadable(f"{path}: ${match.group(3)} is not set there")
            return expand(found[match.group(3)])

        value = re.sub(r"\$(::env\((\w+)\)|(\w+))", lookup, value)
        return value[1:-1] if value.startswith("{") and value.endswith("}") else value

    missing = [name for name in names if name not in found]
    if missing:
        raise Unreadable(f"{path} does not set {' '.join(missing)}")
    return {name: expand(found[name]) for name in names}


# LEF TEXT
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')


def statements(text, where):
    result, current = [], []
    for token in TOKEN.findall(text):
        if token.startswith("#"):
            continue
        if token == ";":
            result.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise Unreadable(f"{where}: statement without its ';' ({' '.join(current[:6])})")
    return result


# The body of a block that opens with `kind name` on a line of its own, which a statement such as LAYER M6 ; is not
def block(text, kind, name, where):
    pattern = rf"^[ \t]*{kind}[ \t]+{re.escape(name)}\b[^;\n]*\n(.*?)^[ \t]*END[ \t]+{re.escape(name)}[ \t]*$"
    matches = re.findall(pattern, text, re.M | re.S)
    if len(matches) != 1:
        raise Unreadable(f"{where}: {len(matches)} blocks {kind} {name}, expected 1")
    return matches[0]


def database(value, units, where):
    try:
        scaled = Decimal(value) * units
    except InvalidOperation:
        raise Unreadable(f"{where}: '{value}' is not a number")
    if scaled != scaled.to_integral_value():
        raise Unreadable(f"{where}: {value} is off the {units} per um grid")
    return int(scaled)


def rect(words, units, where):
    if words[:1] == ["MASK"]:
        words = words[2:]
    if len(words) != 4:
        raise Unreadable(f"{where}: RECT with {len(words)} coordinates")
    x_low, y_low, x_high, y_high = (database(word, units, where) for word in words)
    return (min(x_low, x_high), min(y_low, y_high), max(x_low, x_high), max(y_low, y_high))


# TECHNOLOGY
def read_tech(path, kept_layers):
    where = path
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise Unreadable(f"{where}: no DATABASE MICRONS")
    units = int(match.group(1))

    def layer(name):
        body = statements(block(text, "LAYER", name, where), f"{where} LAYER {name}")
        fields = {}
        for words in body:
            fields.setdefault(words[0], []).append(words[1:])
        return fields

    layers = {}
    for name in kept_layers:
        fields = layer(name)
        if {tuple(words) for words in fields.get("TYPE", [])} != {("ROUTING",)}:
            raise Unreadable(f"{where}: {name} is not a routing layer")
        direction = {words[0] for words in fields.get("DIRECTION", [])}
        if len(direction) != 1:
            raise Unreadable(f"{where}: {name} has no single DIRECTION")
        # Spacing by the wider shape's width. A table with more than one run length is not read.
        widths = [(0, database(words[0], units, where)) for words in fields.get("SPACING", []) if len(words) == 1]
        for words in fields.get("SPACINGTABLE", []):
            if words[0] != "PARALLELRUNLENGTH" or "WIDTH" not in words:
                raise Unreadable(f"{where}: {name} SPACINGTABLE {' '.join(words[:2])} is not read")
            runs = words[1:words.index("WIDTH")]
            rows = words[words.index("WIDTH"):]
            if len(runs) != 1 or len(rows) % 3:
                raise Unreadable(f"{where}: {name} SPACINGTABLE has {len(runs)} run lengths, 1 is read")
            for index in range(0, len(rows), 3):
                if rows[index] != "WIDTH":
                    raise Unreadable(f"{where}: {name} SPACINGTABLE row {' '.join(rows[index:index + 3])}")
                widths.append((database(rows[index + 1], units, where), database(rows[index + 2], units, where)))
        if not widths:
            raise Unreadable(f"{where}: {name} has no minimum spacing")
        rules = {}
        for low, value in widths:
            rules[low] = max(value, rules.get(low, 0))
        layers[name] = {"direction": direction.pop(), "spacing": sorted(rules.items())}

    # The default via between the two kept layers, and its cut layer
    vias = []
    for name, header, body in re.findall(r"^VIA[ \t]+(\S+)([^;\n]*)\n(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S):
        if "DEFAULT" not in header.upper():
            continue
        shapes, current = {}, None
        for words in statements(body, f"{where} VIA {name}"):
            if words[0] == "LAYER":
                current = words[1]
            elif words[0] == "RECT" and current:
                shapes.setdefault(current, []).append(rect(words[1:], units, f"{where} VIA {name}"))
            else:
                raise Unreadable(f"{where}: VIA {name} statement {' '.join(words)} is not read")
        if set(kept_layers) <= set(shapes) and len(shapes) == 3:
            vias.append((name, shapes))
    if len(vias) != 1:
        raise Unreadable(f"{where}: {len(vias)} default vias between {' and '.join(kept_layers)}, expected 1")
    via_name, via_shapes = vias[0]
    if any(len(boxes) != 1 for boxes in via_shapes.values()):
        raise Unreadable(f"{where}: VIA {via_name} has more than one rectangle on a layer")
    cut = next(name for name in via_shapes if name not in kept_layers)

    # Cut spacing: a plain SPACING, else the DEFAULT of the LEF58 spacing table
    fields = layer(cut)
    if {tuple(words) for words in fields.get("TYPE", [])} != {("CUT",)}:
        raise Unreadable(f"{where}: {cut} of VIA {via_name} is not a cut layer")
    spacings = [database(words[0], units, where) for words in fields.get("SPACING", []) if len(words) == 1]
    for words in fields.get("PROPERTY", []):
        if words[0] == "LEF58_SPACINGTABLE":
            spacings += [database(value, units, where) for value in re.findall(r"\bDEFAULT\s+(\S+)", words[1])]
    if not spacings:
        raise Unreadable(f"{where}: {cut} has no cut spacing")
    layers[cut] = {"direction": None, "spacing": [(0, max(spacings))]}
    return units, layers, via_name, {name: boxes[0] for name, boxes in via_shapes.items()}


def spacing(rules, width):
    return max(value for low, value in rules if low <= width)


# ABSTRACT
def read_abstract(path, top, units, layers):
    where = path
    with open(path) as handle:
        text = handle.read()
    body = block(text, "MACRO", top, where)
    size = [words for words in statements(re.sub(r"^[ \t]*(PIN|OBS|PORT|END)\b.*$", "", body, flags=re.M), where)
            if words[0] in ("SIZE", "ORIGIN")]
    outline = origin = None
    for words in size:
        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            outline = (database(words[1], units, where), database(words[3], units, where))
        elif words[0] == "ORIGIN" and len(words) == 3:
            origin = (database(words[1], units, where), database(words[2], units, where))
        else:
            raise Unreadable(f"{where}: {' '.join(words)} is not read")
    if outline is None:
        raise Unreadable(f"{where}: MACRO {top} has no SIZE")
    shift_x, shift_y = origin or (0, 0)

    # PIN and OBS shapes
    sections = [(f"PIN {name}", port) for name, pin in
                re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S)
                for port in re.findall(r"^[ \t]*PORT[ \t]*\n(.*?)^[ \t]*END[ \t]*$", pin, re.M | re.S)]
    obstructions = re.findall(r"^[ \t]*OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*$", body, re.M | re.S)
    sections += [("OBS", section) for section in obstructions]
    shapes = []
    for owner, section in sections:
        current = None
        for words in statements(section, f"{where} {owner}"):
            if words[0] == "LAYER" and len(words) in (2, 4):
                rule = dict(zip(words[2::2], words[3::2]))
                if rule and set(rule) not in ({"DESIGNRULEWIDTH"}, {"SPACING"}):
                    raise Unreadable(f"{where}: {owner} {' '.join(words)} is not read")
                current = (words[1], {key: database(value, units, where) for key, value in rule.items()})
            elif words[0] == "RECT" and current:
                box = rect(words[1:], units, f"{where} {owner}")
                box = (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y)
                shapes.append((current[0], box, current[1], owner))
            elif words[0] in ("CLASS", "WIDTH"):
                continue
            else:
                raise Unreadable(f"{where}: {owner} statement {' '.join(words[:4])} is not read")
    # Every rectangle of the macro must have been taken, or a shape would go unchecked
    rectangles = len(re.findall(r"^\s*RECT\b", body, re.M))
    if rectangles != len(shapes):
        raise Unreadable(f"{where}: {len(shapes)} of {rectangles} rectangles read")
    return outline, [shape for shape in shapes if shape[0] in layers]


# KEPT TRACKS
# As in the floorplan and the read-back: track k of the platform's grid, counted from the die origin, is kept
# when k mod period is index, on the layer's preferred axis
def kept_tracks(path, layer, axis, extent, period, index, units):
    with open(path) as handle:
        lines = [line for line in handle if re.match(rf"make_tracks\s+{re.escape(layer)}\s", line)]
    match = re.search(rf"-{axis}_offset\s+(\S+)\s+-{axis}_pitch\s+(\S+)", lines[0]) if len(lines) == 1 else None
    if not match:
        raise Unreadable(f"{path}: no single {axis} track grid for {layer}")
    offset = database(match.group(1), units, path)
    pitch = database(match.group(2), units, path)
    tracks = []
    track = index
    while offset + track * pitch < extent:
        tracks.append((track, offset + track * pitch))
        track += period
    return tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF abstract of the block")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--tech", help="technology LEF, by default the flow's")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, ["design_top", "platform_dir", "tech_lef", "kept_track_layers",
                                                 "kept_track_period", "kept_track_index"])
        kept_layers = settings["kept_track_layers"].split()
        period, index = int(settings["kept_track_period"]), int(settings["kept_track_index"])
        if len(kept_layers) != 2:
            raise Unreadable(f"{args.settings}: kept_track_layers is {kept_layers}, two layers expected")
        tech = args.tech or settings["tech_lef"]
        units, layers, via_name, via = read_tech(tech, kept_layers)
        outline, shapes = read_abstract(args.abstract, settings["design_top"], units, layers)
        grid = os.path.join(settings["platform_dir"], "openRoad", "make_tracks.tcl")
        directions = {layers[name]["direction"]: name for name in kept_layers}
        if set(directions) != {"HORIZONTAL", "VERTICAL"}:
            raise Unreadable(f"{tech}: {' and '.join(kept_layers)} do not cross")
        rows = kept_tracks(grid, directions["HORIZONTAL"], "y", outline[1], period, index, units)
        columns = kept_tracks(grid, directions["VERTICAL"], "x", outline[0], period, index, units)
    except (OSError, ValueError, Unreadable) as error:
        fail(f"check_crossings cannot run: {error}")

    def microns(value):
        return f"{value / units:.{len(str(units)) - 1}f}"

    def box_text(box):
        return f"({microns(box[0])} {microns(box[1])}) ({microns(box[2])} {microns(box[3])})"

    horizontal, vertical = directions["HORIZONTAL"], directions["VERTICAL"]
    cut = next(name for name in via if name not in kept_layers)
    for layer, tracks in ((horizontal, rows), (vertical, columns)):
        if not tracks:
            fail(f"no kept {layer} track inside the {microns(outline[0])} x {microns(outline[1])} um outline")
        print(f"INFO kept {layer} tracks: {len(tracks)}, track {tracks[0][0]} at {microns(tracks[0][1])} um to "
              f"track {tracks[-1][0]} at {microns(tracks[-1][1])} um")
    counts = {name: sum(1 for shape in shapes if shape[0] == name) for name in (horizontal, cut, vertical)}
    print("INFO abstract shapes: " + ", ".join(f"{count} on {name}" for name, count in counts.items()))
    rules = "; ".join(f"{name} {box_text(via[name])} spacing " + ", ".join(
        f"{microns(value)}" + (f" from width {microns(low)}" if low else "") for low, value in layers[name]["spacing"])
        for name in (horizontal, cut, vertical))
    print(f"INFO via {via_name}: {rules}; spacing is Euclidean")
    # With no M6 or M7 shape at all the abstract was not read as the hand-off writes it
    if not counts[horizontal] or not counts[vertical]:
        fail(f"the abstract has no shape on {horizontal} or {vertical}, so it is not the block's abstract")

    # FOOTPRINTS
    # Each shape is tested against the crossings whose via could come within its largest spacing, and a crossing
    # is blocked when the shape is closer to the via's rectangle on that layer than the spacing the pair needs
    crossings = len(rows) * len(columns)
    blocked = {}
    for layer, box, rule, owner in shapes:
        metal = via[layer]
        if "SPACING" in rule:
            needed = rule["SPACING"]
        else:
            shape_width = rule.get("DESIGNRULEWIDTH", min(box[2] - box[0], box[3] - box[1]))
            needed = spacing(layers[layer]["spacing"], max(shape_width, min(metal[2] - metal[0], metal[3] - metal[1])))
        candidates = []
        for tracks, low, high in ((columns, box[0] - needed - metal[2], box[2] + needed - metal[0]),
                                  (rows, box[1] - needed - metal[3], box[3] + needed - metal[1])):
            first, step = tracks[0][1], (tracks[1][1] - tracks[0][1] if len(tracks) > 1 else 1)
            start = max(0, math.floor((low - first) / step))
            stop = min(len(tracks) - 1, math.ceil((high - first) / step))
            candidates.append(range(start, stop + 1))
        for column in candidates[0]:
            x = columns[column][1]
            for row in candidates[1]:
                y = rows[row][1]
                dx = max(0, box[0] - (x + metal[2]), (x + metal[0]) - box[2])
                dy = max(0, box[1] - (y + metal[3]), (y + metal[1]) - box[3])
                if dx * dx + dy * dy >= needed * needed:
                    continue
                distance = math.hypot(dx, dy)
                if (row, column) not in blocked or distance < blocked[(row, column)][0]:
                    blocked[(row, column)] = (distance, layer, box, needed, owner)

    if not crossings:
        fail("no crossing of kept tracks to check")
    name = f"{cut} via at every crossing of kept {horizontal} and {vertical} tracks"
    if not blocked:
        print(f"PASS {name} ({crossings} crossings checked, 0 blocked on {horizontal}, {cut} or {vertical})")
        return
    examples = []
    for row, column in sorted(blocked)[:EXAMPLES]:
        distance, layer, box, needed, owner = blocked[(row, column)]
        examples.append(f"{horizontal} track {rows[row][0]} at y {microns(rows[row][1])} um and {vertical} track "
                        f"{columns[column][0]} at x {microns(columns[column][1])} um by {owner} {layer} {box_text(box)} "
                        f"{microns(round(distance))} um from the via's {layer}, {microns(needed)} needed")
    print(f"FAIL {name} ({len(blocked)} of {crossings} crossings blocked, first {'; '.join(examples)})")
    sys.exit(1)


if __name__ == "__main__":
    main()
