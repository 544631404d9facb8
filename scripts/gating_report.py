#!/usr/bin/env python3
import argparse
import os
import re

from power_parts import (ROOT, SEQUENTIAL, ClockTree, Netlist, cell_directions, clock_ports, default_netlist, fail,
                         list_table, macro_power, read_power_table, require_files)

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
            if match is None:
                fail(f"{path} line {number} is not an activity setting: {line.strip()[:80]}")
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number} has an activity that is no number: {line.strip()[:80]}")
            if toggles < 0 or not 0 <= duty <= 1:
                fail(f"{path} line {number} has a rate below zero or a duty outside 0 to 1")
            activity[match.group(1).replace("\\", "")] = (toggles, duty)
    if not activity:
        fail(f"no activity settings in {path}")
    return activity


def pin_activity(activity, instance, pin, path):
    # The sign-off keys a pin by its instance path and pin name joined with a dot
    value = activity.get(f"{instance}.{pin}")
    if value is None:
        fail(f"{path} has no activity for {instance}/{pin}")
    return value


def rtl_gate(name):
    return re.sub(r"_leaf\d+$", "", name)


def rtl_register(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--netlist", help="routed netlist, default final.v in the flow folder beside it")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "waiuku_icp.limits.toml"))
    parser.add_argument("--top", type=int, default=15, help="ungated register groups listed")
    arguments = parser.parse_args()

    netlist_path = arguments.netlist or default_netlist(arguments.signoff)
    activity_path = os.path.join(arguments.signoff, "activity", "activity.tcl")
    table_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    require_files(netlist_path, activity_path, table_path, arguments.limits, os.path.join(ROOT, "design.json"))

    directions = cell_directions(macro_power(arguments.limits))
    netlist = Netlist(netlist_path, directions)
    ports = clock_ports()
    tree = ClockTree(netlist, ports, directions)
    activity = read_activity(activity_path)
    power = {row[0]: row[5] for row in read_power_table(table_path)}

    # REGISTERS BY CLOCK
    registers = {name: (port, gate) for name, port, gate in tree.sinks if SEQUENTIAL.match(netlist.cells[name])}
    unclocked = [name for name, cell in netlist.cells.items() if SEQUENTIAL.match(cell) and name not in registers]
    if unclocked:
        fail(f"{len(unclocked)} registers are reached from no clock port, first {unclocked[0]}")
    missing_power = [name for name in registers if name not in power]
    if missing_power:
        fail(f"{len(missing_power)} registers are not in {table_path}, first {missing_power[0]}")
    gates = {name: port for name, port in tree.tree_cells.items() if netlist.cells[name].startswith("ICG")}
    stray_gates = [name for name, cell in netlist.cells.items() if cell.startswith("ICG") and name not in gates]
    if stray_gates:
        fail(f"{len(stray_gates)} ICGs are on no traced clock, first {stray_gates[0]}")

    print(f"Clock gating of {netlist_path} with the activity of {activity_path}")
    print()
    body = []
    totals = [0, 0, 0, 0, 0]
    for port in ports:
        on_port = [gate for name, (clock, gate) in registers.items() if clock == port]
        gated = sum(1 for gate in on_port if gate)
        port_gates = [name for name, clock in gates.items() if clock == port]
        rtl_gates = {rtl_gate(name) for name in port_gates}
        row = [len(on_port), gated, len(on_port) - gated, len(rtl_gates), len(port_gates)]
        totals = [total + value for total, value in zip(totals, row)]
        body.append([port, f"{row[0]:,}", f"{row[1]:,}", f"{row[2]:,}", share(row[1], row[0]), f"{row[3]:,}",
                     f"{row[4]:,}"])
    body.append(["Total", f"{totals[0]:,}", f"{totals[1]:,}", f"{totals[2]:,}", share(totals[1], totals[0]),
                 f"{totals[3]:,}", f"{totals[4]:,}"])
    header = ["Clock", "Registers", "Behind a gate", "Direct", "Gated share", "RTL gates", "ICG cells"]
    print("\n".join(list_table(header, body, [20, 12, 12, 12, 12, 10, 10])))
    print()

    # GATES
    # Registers count against the last ICG on their clock path, so a gate that only feeds other gates has none
    groups = {}
    for name, port in gates.items():
        group = groups.setdefault(rtl_gate(name), {"port": port, "clones": [], "registers": 0})
        group["clones"].append(pin_activity(activity, name, "ENA", activity_path)[1])
    for name, (port, gate) in registers.items():
        if gate:
            groups[rtl_gate(gate)]["registers"] += 1
    nested = sum(1 for name in gates if tree.gate_of.get(netlist.single_net(name, "CLK")))
    ordered = sorted(groups.items(), key=lambda item: (-item[1]["registers"], item[0]))
    body = []
    for name, group in ordered:
        duty = sum(group["clones"]) / len(group["clones"])
        body.append([f"``{name}``", group["port"], f"{group['registers']:,}", f"{len(group['clones'])}",
                     f"{duty:.3f}"])
    print("\n".join(list_table(["RTL gate", "Clock", "Registers", "Clones", "Mean enable duty"], body,
                               [55, 10, 10, 8, 12])))
    print()
    for port in ports:
        port_groups = [group for group in groups.values() if group["port"] == port]
        if not port_groups:
            print(f"{port}: no gates")
            continue
        clones = [duty for group in port_groups for duty in group["clones"]]
        weighted = sum(group["registers"] * sum(group["clones"]) / len(group["clones"]) for group in port_groups)
        gated = sum(group["registers"] for group in port_groups)
        weighted_text = f", register-weighted enable duty {weighted / gated:.3f}" if gated else ""
        print(f"{port}: {len(port_groups)} RTL gates, {len(clones)} ICG cells, {gated:,} registers behind them, "
              f"mean enable duty {sum(clones) / len(clones):.3f}{weighted_text}")
    if nested:
        print(f"{nested} ICG cells take their clock from another gate")
    print()

    # UNGATED REGISTER GROUPS
    # Data toggles per clock cycle single out registers that are clocked all the time and seldom change
    ungated = {}
    for name, (port, gate) in registers.items():
        if gate:
            continue
        clock_toggles, clock_duty = pin_activity(activity, name, "CLK", activity_path)
        data_toggles = pin_activity(activity, name, "D", activity_path)[0]
        group = ungated.setdefault(rtl_register(name), {"port": port, "bits": 0, "duty": 0.0, "data": 0.0,
                                                         "clock": 0.0, "power": 0.0})
        group["bits"] += 1
        group["duty"] += clock_duty
        group["data"] += data_toggles
        group["clock"] += clock_toggles
        group["power"] += power[name]
    ordered = sorted(ungated.items(), key=lambda item: (-item[1]["bits"], -item[1]["power"], item[0]))
    body = []
    for name, group in ordered[:arguments.top]:
        cycles = group["clock"] / 2
        per_cycle = f"{group['data'] / cycles:.4f}" if cycles else "no clock"
        body.append([f"``{name}``", group["port"], f"{group['bits']:,}", f"{group['duty'] / group['bits']:.3f}",
                     per_cycle, f"{group['power'] * 1e3:.3f}"])
    print(f"Largest ungated register groups ({min(arguments.top, len(ordered))} of {len(ordered)})")
    print()
    header = ["RTL register", "Clock", "Bits", "Clock-pin duty", "D toggles per cycle", "mW"]
    print("\n".join(list_table(header, body, [50, 10, 8, 10, 12, 10])))
    print()
    ungated_power = sum(group["power"] for group in ungated.values()) * 1e3
    ungated_bits = sum(group["bits"] for group in ungated.values())
    print(f"Ungated registers: {ungated_bits:,} in {len(ungated)} groups, {ungated_power:.2f} mW")
    print(f"PASS gating report: {len(registers):,} registers and {len(gates)} ICG cells traced to "
          f"{', '.join(ports)}")


if __name__ == "__main__":
    main()
