#!/usr/bin/env python3
import argparse
import re
import sys


def read_openings(path):
    units, die, layers, openings = None, None, {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "units":
                units = int(words[1])
            elif words[0] == "die":
                die = tuple(int(value) for value in words[1:5])
            elif words[0] == "layer":
                layers[words[1]] = (int(words[2]), int(words[3]), words[4])
            elif words[0] == "opening":
                openings.setdefault(words[1], []).append(tuple(int(value) for value in words[2:6]))
            else:
                sys.exit(f"abstract_lef: unknown line in {path}: {line.strip()}")
    if units is None or die is None or not layers:
        sys.exit(f"abstract_lef: {path} lacks its units, die or layers")
    return units, die, layers, openings


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# The die less the holes, cut at every hole's lower and upper edge and merged again where the pieces line up
def subtract(die, holes):
    x_low, y_low, x_high, y_high = die
    holes = [(max(a, x_low), max(b, y_low), min(c, x_high), min(d, y_high)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({y_low, y_high} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    open_rects = {}
    done = []
    for bottom, top in zip(edges, edges[1:]):
        covered = merge([(hole[0], hole[2]) for hole in holes if hole[1] < top and hole[3] > bottom])
        solid, position = [], x_low
        for low, high in covered:
            if low > position:
                solid.append((position, low))
            position = max(position, high)
        if position < x_high:
            solid.append((position, x_high))
        next_open = {}
        for span in solid:
            start = open_rects.pop(span, bottom)
            next_open[span] = start
        for (low, high), start in open_rects.items():
            done.append((low, start, high, bottom))
        open_rects = next_open
    for (low, high), start in open_rects.items():
        done.append((low, start, high, y_high))
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


def transpose(rects):
    return [(b, a, d, c) for a, b, c, d in rects]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="abstract from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("openings", help="openings written by scripts/abstract_lef.tcl")
    parser.add_argument("out")
    args = parser.parse_args()

    units, die, layers, openings = read_openings(args.openings)
    with open(args.raw) as handle:
        text = handle.read()
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        sys.exit(f"abstract_lef: no OBS section in {args.raw}")
    occupied = re.findall(r"^\s+LAYER (\S+) ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n", match.group(1), re.M)
    # Each occupied layer must be one whole-die rectangle, or shapes would be lost here
    if not occupied or len(occupied) != match.group(1).count("RECT") or len(occupied) != match.group(1).count("LAYER"):
        sys.exit(f"abstract_lef: the OBS section of {args.raw} is not one rectangle per layer")
    unknown = set(openings) - {layer for layer, *_ in occupied}
    if unknown:
        sys.exit(f"abstract_lef: openings on layers without obstruction: {' '.join(sorted(unknown))}")

    def microns(value):
        return f"{value / units:.{len(str(units)) - 1}f}".rstrip("0").rstrip(".")

    lines = ["  OBS"]
    counts = []
    for layer, *box in occupied:
        if layer not in layers:
            lines += [f"    LAYER {layer} ;", f"     RECT  {' '.join(box)} ;"]
            continue
        whole = tuple(round(float(value) * units) for value in box)
        if whole != die:
            sys.exit(f"abstract_lef: {layer} obstruction {box} is not the die")
        width, _, direction = layers[layer]
        holes = openings.get(layer, [])
        if direction == "VERTICAL":
            rects = transpose(subtract(transpose([die])[0], transpose(holes)))
        else:
            rects = subtract(die, holes)
        # Spacing to these obstructions is that of a minimum-width wire, because every opening already keeps the
        # block's own shapes at the spacing that their width needs
        lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {microns(width)} ;")
        lines += [f"     RECT  {' '.join(microns(value) for value in rect)} ;" for rect in rects]
        counts.append(f"{layer} {len(rects)} rectangles, {len(holes)} openings")
    lines.append("  END")
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + "\n".join(lines) + "\n" + text[match.end():])
    print("abstract_lef: " + "; ".join(counts))


if __name__ == "__main__":
    main()
