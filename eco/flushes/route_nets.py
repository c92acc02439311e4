"""Route the nets that the ECO touched, and no other.

The detailed router reroutes neighbours of a change, and on the routed slice
it rerouted the whole block. Here every other signal net becomes a special
net whose wiring is fixed, the touched nets are routed in that scratch
database, and their wires are copied into the ECO's own database.
"""

import os
import sys

import odb
from openroad import Design, Tech

edit_path = os.environ["EDIT_DB"]
edit_def = os.environ["EDIT_DEF"]
lefs_path = os.environ["EDIT_LEFS"]
nets_path = os.environ["ROUTE_NETS"]
out_path = os.environ["OUT_DB"]
report_dir = os.environ["REPORT_DIR"]

tech = Tech()
for lef in open(lefs_path).read().split():
    tech.readLef(lef)
design = Design(tech)
# The router's threads are the design's: openroad.set_thread_count, which this
# script called up to release 1.2, left the design's count at one, so the
# FLUSHES ECO of R16 routed on one thread. It still does unless the caller
# sets ROUTE_THREADS, since the router's result depends on the count.
design.evalTclString(f"set_thread_count {int(os.environ.get('ROUTE_THREADS', '1'))}")
design.readDef(edit_def)
block = design.getBlock()
touched = open(nets_path).read().split()
for name in touched:
    if block.findNet(name) is None:
        sys.exit(f"route_nets: no net {name}")


def held_shapes(wire):
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape, shape.point


# every other routed net as fixed special wiring
for name in touched:
    if block.findNet(name).getWire() is not None:
        odb.dbWire_destroy(block.findNet(name).getWire())
held = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getWire() is None:
        continue
    wire = net.getWire()
    special = odb.dbSWire_create(net, "ROUTED")
    for shape, point in held_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            odb.dbSBox_create(special, via, point.x(), point.y(), "NONE")
        else:
            odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                              "NONE")
    net.setSpecial()
    net.clearGuides()
    odb.dbWire_destroy(wire)
    held += 1
print(f"route_nets: {held} nets held as fixed wiring, {len(touched)} to route", flush=True)

signal_layers, clock_layers = open(os.environ["EDIT_LAYERS"]).read().split()
design.evalTclString(f"set_routing_layers -signal {signal_layers} -clock {clock_layers}")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {report_dir}/eco_flushes_drc.rpt -droute_end_iter 64 -verbose 1")

# wires of the routed nets into the ECO's database
target_db = odb.dbDatabase.create()
odb.read_db(target_db, edit_path)
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()
decoder_ops = odb.dbWireDecoder
RECT_OPCODE = 14
LOCAL_OPCODES = {7, 9, 10}


def copy_wire(source_net, target_net):
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op == decoder_ops.PATH:
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == decoder_ops.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif op == decoder_ops.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == decoder_ops.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == decoder_ops.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == decoder_ops.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif op == decoder_ops.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif op == decoder_ops.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"route_nets: via {decoder.getVia().getName()} of {source_net.getName()} is new")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif op == decoder_ops.RECT:
            # The decoder gives a patch's offsets only by reference, so they
            # are read from the wire's entries: the opcode holds the first and
            # three operands follow.
            source_wire = source_net.getWire()
            entry = decoder.getJunctionId()
            while entry >= 0 and source_wire.getOpcode(entry) & 31 != RECT_OPCODE:
                entry -= 1
            encoder.addRect(*(source_wire.getData(entry + offset) for offset in range(4)))
        elif op == decoder_ops.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif op == decoder_ops.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"route_nets: wire opcode {op} of {source_net.getName()} is not copied")
    encoder.end()


# Entries name layers and tech vias by the same index in both databases, and
# block vias, pins and ports by their own.
def entries(wire):
    return [(wire.getOpcode(index), None if wire.getOpcode(index) & 31 in LOCAL_OPCODES else wire.getData(index))
            for index in range(wire.length())]


for name in touched:
    source_net = block.findNet(name)
    if source_net.getWire() is None:
        sys.exit(f"route_nets: {name} has no wire after routing")
    copy_wire(source_net, target.findNet(name))
    if entries(target.findNet(name).getWire()) != entries(source_net.getWire()):
        sys.exit(f"route_nets: the copy of {name} differs from its routed wire")
odb.write_db(target_db, out_path)
print(f"route_nets: wires of {len(touched)} nets copied into {out_path}", flush=True)
