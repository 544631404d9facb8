import re
import sys

base_spef, patched_spef, touched_file, routed_file, merged_spef = sys.argv[1:6]
with open(touched_file) as handle:
    touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
with open(routed_file) as handle:
    routed = {line.strip().replace("\\", "") for line in handle if line.strip()}

INDEX = re.compile(r"\*(\d+)(?=[:\s]|$)")
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


def net_blocks(path):
    """Yield (kind, name, lines): header lines, name map, and each *D_NET block with its net's name."""
    names = {}
    section = "header"
    block = []
    block_name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "net"
                index = line.split()[1]
                block_name = names.get(index[1:], index) if index.startswith("*") else index
                block = [line]
                continue
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                section = "body"
            if section == "names":
                match = re.match(r"\*(\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
            if section == "net":
                block.append(line)
                if line.startswith("*END"):
                    yield "net", block_name, block, names
                    section = "body"
                continue
            yield section, None, [line], names


# NEW PARASITICS
# The touched nets' blocks of the new extraction, with its name map indices spelt out, since the base's
# indices number other objects
replacement = []
found = set()
units = {}
for kind, name, lines, names in net_blocks(patched_spef):
    if kind == "header" and lines[0].startswith(UNITS):
        units[lines[0].split()[0]] = lines[0].split()[1:]
    if kind != "net" or name.replace("\\", "") not in touched:
        continue
    found.add(name.replace("\\", ""))
    for line in lines:
        replacement.append(INDEX.sub(lambda match: names.get(match.group(1), match.group(0)), line))
if not units:
    sys.exit(f"{patched_spef} has no unit lines")
if routed - found:
    sys.exit(f"{patched_spef} has no parasitics for {', '.join(sorted(routed - found))}")

# MERGE
kept = 0
replaced = set()
with open(merged_spef, "w") as out:
    for kind, name, lines, names in net_blocks(base_spef):
        if kind == "header" and lines[0].startswith(UNITS):
            key = lines[0].split()[0]
            if units.get(key) != lines[0].split()[1:]:
                sys.exit(f"{key} differs between {base_spef} and {patched_spef}")
        if kind == "net":
            if name.replace("\\", "") in touched:
                replaced.add(name.replace("\\", ""))
                continue
            kept += 1
        out.writelines(lines)
    out.write("\n")
    out.writelines(replacement)
print(f"SPEF merged: {kept} nets from the base, {len(replaced & found)} replaced and {len(found - replaced)} new from the "
      f"patched extraction, {len(replaced - found)} dropped without wire")
