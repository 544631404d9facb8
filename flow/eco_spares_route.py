import os
import sys
import time

import odb
from openroad import Design, Tech

work = os.environ["ECO_WORK"]
tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def fail(message):
    print(f"[ERROR ECO] {message}", flush=True)
    sys.exit(1)


# SETTINGS AND DESIGN
# The scratch session reads the DEF: the same method on a session that read the .odb crashed
started = time.time()
tcl("source flow/settings/common.tcl")
tcl("source flow/settings/route.tcl")
tcl(f"set_thread_count {os.environ['THREADS']}")
for lef in [tcl("set tech_lef")] + tcl("set cell_lefs").split() + tcl("set macro_lefs").split():
    tcl(f"read_lef {lef}")
tcl(f"read_def {work}/connected.def")
block = design.getBlock()
with open(f"{work}/touched_nets.txt") as handle:
    touched_names = [line.strip() for line in handle if line.strip()]
touched = []
for name in touched_names:
    net = block.findNet(name)
    if net is None:
        fail(f"touched net {name} is not in connected.def")
    if net.getWire() is not None:
        fail(f"touched net {name} still has wires in connected.def")
    touched.append(net)
touched_set = set(touched_names)

# HELD NETS
# Every other net becomes special, each wire shape a special wire shape, so that both routers take it as an
# obstacle and neither can rip it up, move it or route it
held = 0
held_shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in touched_set or net.isSpecial():
        continue
    if wire is None:
        net.setSpecial()
        continue
    special = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox.create(special, via, x, y, "NONE")
            else:
                odb.dbSBox.create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            held_shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"held nets made special: {held} with {held_shapes} shapes, {len(touched)} nets to route", flush=True)

# ROUTING
tcl("source flow/settings/metal_eco.tcl")
tcl("set_routing_layers -signal [join $metal_eco_layers -]")
tcl("dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
tcl(f"global_route -congestion_report_file {work}/congestion.rpt -allow_congestion")
unguided = [net.getName() for net in touched if len(list(net.getGuides())) == 0
            and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1]
if unguided:
    fail(f"global routing gave no guides to {', '.join(unguided)}")
drc_file = f"{work}/route_drc.rpt"
if os.path.exists(drc_file):
    os.remove(drc_file)
tcl(f"detailed_route -output_drc {drc_file} -verbose 1")
antenna_file = f"{work}/antenna.rpt"
antenna_nets = tcl(f"check_antennas -report_file {antenna_file}").strip()
if not antenna_nets.isdigit():
    fail(f"check_antennas gave no count of violating nets: {antenna_nets!r}")
if not os.path.exists(drc_file):
    fail(f"detailed routing wrote no report {drc_file}")
with open(drc_file) as handle:
    markers = handle.read().count("violation type:")

unrouted = [net.getName() for net in touched if net.getWire() is None
            and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1]
if unrouted:
    fail(f"detailed routing left without wire: {', '.join(unrouted)}")

# WIRES OF THE TOUCHED NETS
# Written op by op for the encoder of the main session, with each shape for it to check what it rebuilt
decoder_ops = {
    odb.dbWireDecoder.PATH: "path", odb.dbWireDecoder.JUNCTION: "junction", odb.dbWireDecoder.SHORT: "short",
    odb.dbWireDecoder.VWIRE: "vwire", odb.dbWireDecoder.POINT: "point", odb.dbWireDecoder.POINT_EXT: "point",
    odb.dbWireDecoder.VIA: "via", odb.dbWireDecoder.TECH_VIA: "techvia", odb.dbWireDecoder.RECT: "rect",
    odb.dbWireDecoder.ITERM: "iterm", odb.dbWireDecoder.BTERM: "bterm", odb.dbWireDecoder.RULE: "rule",
}
with open(f"{work}/touched_wires.txt", "w") as out:
    for net in touched:
        wire = net.getWire()
        if wire is None:
            continue
        out.write(f"net {net.getName()}\n")
        # The decoder gives no patch rectangle to Python, so each is read from the wire's data: the opcode
        # (14) carries the first delta and three operands follow it
        patches = [[wire.getData(index + offset) for offset in range(4)] for index in range(wire.length())
                   if wire.getOpcode(index) & 0x1F == 14]
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op not in decoder_ops:
                fail(f"unknown wire op {op} on net {net.getName()}")
            kind = decoder_ops[op]
            if kind == "path":
                out.write(f"path {decoder.getLayer().getName()} {decoder.getWireType()}\n")
            elif kind in ("junction", "short", "vwire"):
                out.write(f"{kind} {decoder.getJunctionValue()} {decoder.getLayer().getName()} {decoder.getWireType()}\n")
            elif op == odb.dbWireDecoder.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                out.write(f"point {decoder.getJunctionId()} {x} {y} {ext}\n")
            elif kind == "point":
                x, y = decoder.getPoint()
                out.write(f"point {decoder.getJunctionId()} {x} {y}\n")
            elif kind == "via":
                out.write(f"via {decoder.getJunctionId()} {decoder.getVia().getName()}\n")
            elif kind == "techvia":
                out.write(f"techvia {decoder.getJunctionId()} {decoder.getTechVia().getName()}\n")
            elif kind == "rect":
                if not patches:
                    fail(f"more patches decoded than found on net {net.getName()}")
                out.write("rect {} {} {} {}\n".format(*patches.pop(0)))
            elif kind == "iterm":
                iterm = decoder.getITerm()
                out.write(f"iterm {iterm.getInst().getName()} {iterm.getMTerm().getName()}\n")
            elif kind == "bterm":
                out.write(f"bterm {decoder.getBTerm().getName()}\n")
            elif kind == "rule":
                out.write(f"rule {decoder.getRule().getNonDefaultRule().getName()}\n")
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    out.write("shape {} {} {}\n".format(via.getName(), *shape.getViaXY()))
                else:
                    out.write(f"shape {shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} "
                              f"{shape.xMax()} {shape.yMax()}\n")
        out.write("end\n")

with open(f"{work}/route_summary.txt", "w") as out:
    out.write(f"held_nets {held}\n")
    out.write(f"held_shapes {held_shapes}\n")
    out.write(f"routed_nets {len(touched)}\n")
    out.write(f"markers {markers}\n")
    out.write(f"antenna_nets {antenna_nets}\n")
    out.write(f"seconds {time.time() - started:.0f}\n")
print(f"scratch routing done in {time.time() - started:.0f} s", flush=True)
